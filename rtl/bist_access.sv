// ============================================================================
// bist_access.sv : registered BIST bus and SRAM enable sequencing
// ============================================================================

module bist_access
  import weevil_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // ---- BIST pins ----
  input  logic            bist_en,
  input  logic [2:0]      bist_sel,
  input  logic [7:0]      bist_addr,
  input  logic [63:0]     bist_din,
  input  logic            bist_wen,
  input  logic            bist_ren,
  output logic [63:0]     bist_dout,

  // ---- functional requests ----
  input  sram_req_t [5:0] func_req,
  output logic            mem_block,

  // ---- macro side ----
  output sram_req_t [5:0] macro_req,
  output logic [5:0]      macro_bist_en,
  output sram_req_t [5:0] macro_bist_req,
  input  logic [47:0]     tone_a_q,
  input  logic [47:0]     tone_b_q,
  input  logic [63:0]     ping_q,
  input  logic [63:0]     pong_q,
  input  logic [63:0]     cov_q,
  input  logic [31:0]     mag_q,
  input  logic [5:0]      dout_load
);

  logic        enable_q;
  logic        owner_q;
  logic        settled_q;
  logic        block_q;
  logic [5:0]  macro_owner_q;
  logic [5:0]  macro_block_q;
  logic        bist_open;

  logic [2:0]  sel_q;
  logic [7:0]  addr_q;
  logic [63:0] din_q;
  logic        wen_q;
  logic        ren_q;
  logic [2:0]  sel_read_q;
  logic [5:0]  capture_select_next;
  logic [5:0]  capture_select_q;
  logic [63:0] read_data;

  logic [5:0]  func_enables;
  logic [5:0]  bist_enables;
  logic        any_enable;
  logic        any_enable_prev_q;

  // ---- pin registers ------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      wen_q    <= 1'b0;
      ren_q    <= 1'b0;
    end else begin
      enable_q <= bist_en;
      wen_q    <= bist_wen;
      ren_q    <= bist_ren;
    end
  end

  always_ff @(posedge clk) begin
    sel_q  <= bist_sel;
    addr_q <= bist_addr;
    din_q  <= bist_din;
  end

  // ---- ownership ----------------------------------------------------------------
  // enable_q blocks every enable as soon as bist_en changes, owner_q and its
  // copies drive A_BIST_EN one cycle later, and settled_q keeps the enables
  // low for one more cycle after the change.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner_q   <= 1'b0;
      settled_q <= 1'b0;
    end else begin
      owner_q   <= enable_q;
      settled_q <= owner_q;
    end
  end

  // The block is formed one stage early from the pin, so that it equals
  // enable_q || owner_q || settled_q and still comes straight from a flop:
  // block_q for the arbitration in the core, and one block and one
  // A_BIST_EN copy per macro, so that each macro's pins have registers of
  // their own.  Keep stops synthesis from merging the copies.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_q <= 1'b0;
    end else begin
      block_q <= bist_en || enable_q || owner_q;
    end
  end

  for (genvar index = 0; index < 6; index++) begin : g_owner
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        macro_owner_q[index] <= 1'b0;
        macro_block_q[index] <= 1'b0;
      end else begin
        macro_owner_q[index] <= enable_q;
        macro_block_q[index] <= bist_en || enable_q || owner_q;
      end
    end
  end

  assign bist_open     = enable_q && owner_q && settled_q;
  assign mem_block     = block_q;
  assign macro_bist_en = macro_owner_q;

  // ---- requests to the macros -----------------------------------------------------
  for (genvar index = 0; index < 6; index++) begin : g_macro
    assign macro_req[index].men  = func_req[index].men && !macro_block_q[index];
    assign macro_req[index].wen  = func_req[index].wen && !macro_block_q[index];
    assign macro_req[index].ren  = func_req[index].ren && !macro_block_q[index];
    assign macro_req[index].addr = func_req[index].addr;
    assign macro_req[index].din  = func_req[index].din;
    assign macro_req[index].bm   = func_req[index].bm;

    assign macro_bist_req[index].men  = bist_open && (sel_q == 3'(index)) && (wen_q || ren_q);
    assign macro_bist_req[index].wen  = bist_open && (sel_q == 3'(index)) && wen_q;
    assign macro_bist_req[index].ren  = bist_open && (sel_q == 3'(index)) && ren_q;
    assign macro_bist_req[index].addr = addr_q;
    assign macro_bist_req[index].din  = din_q;
    assign macro_bist_req[index].bm   = '1;

    assign func_enables[index] = macro_req[index].men || macro_req[index].wen || macro_req[index].ren;
    assign bist_enables[index] = macro_bist_req[index].men || macro_bist_req[index].wen || macro_bist_req[index].ren;
  end

  // ---- read data ------------------------------------------------------------------
  // The select follows the access to the macro edge and the capture edge,
  // decoded to one flag per macro on the way, so the flags gate the capture
  // registers with no decode after the flops.
  always_comb begin
    for (int index = 0; index < 6; index++) begin
      capture_select_next[index] = sel_read_q == 3'(index);
    end
  end

  always_ff @(posedge clk) begin
    sel_read_q       <= sel_q;
    capture_select_q <= capture_select_next;
  end

  always_comb begin
    read_data = {64{capture_select_q[MEM_TONE_A]}} & {16'h0000, tone_a_q};
    read_data = read_data | ({64{capture_select_q[MEM_TONE_B]}} & {16'h0000, tone_b_q});
    read_data = read_data | ({64{capture_select_q[MEM_PING]}} & ping_q);
    read_data = read_data | ({64{capture_select_q[MEM_PONG]}} & pong_q);
    read_data = read_data | ({64{capture_select_q[MEM_COV]}} & cov_q);
    read_data = read_data | ({64{capture_select_q[MEM_MAG]}} & {32'h0000_0000, mag_q});
  end

  // ---- read-out gate ----
  // read_data moves only after the selected capture register loads or the
  // select changes.  Both flags reset to 1, so a reset just after a read
  // keeps the gate open until the word reaches the port.
  logic dout_move_q;
  logic select_move_q;
  logic dout_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout_move_q   <= 1'b1;
      select_move_q <= 1'b1;
    end else begin
      dout_move_q   <= |(dout_load & capture_select_q);
      select_move_q <= capture_select_next != capture_select_q;
    end
  end

  clock_gate u_gate_dout (
    .clk         (clk),
    .enable      (dout_move_q || select_move_q),
    .test_enable (scan_en),
    .gclk        (dout_clk)
  );

  // A capture register for the port alone, so it needs no reset.
  always_ff @(posedge dout_clk) begin
    bist_dout <= read_data;
  end

  // ---- enable checks around A_BIST_EN changes --------------------------------------
  assign any_enable = |{func_enables, bist_enables};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      any_enable_prev_q <= 1'b0;
    end else begin
      any_enable_prev_q <= any_enable;
      assert (owner_q == settled_q || (!any_enable && !any_enable_prev_q))
        else $error("bist_access: SRAM enable high next to an A_BIST_EN change");
      assert (block_q == (enable_q || owner_q || settled_q))
        else $error("bist_access: early block differs from the ownership flops");
      assert (macro_block_q == {6{block_q}} && macro_owner_q == {6{owner_q}})
        else $error("bist_access: macro copies differ from the ownership flops");
    end
  end

endmodule
