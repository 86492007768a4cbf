# ============================================================================
# schedule_cycles.py : path schedule cycle estimate at two lanes
# ============================================================================

import argparse

PASSES = 8
STAGES = 7
BUTTERFLIES = 64
COPY_WORDS = 75
STEPS = 72

# Stores reach the SRAM 13 slots after issue and loads read 2 slots after
# issue, so a phase that reads the words just stored waits 12 slots.
TURNAROUND = 12

# Cycles outside the phases, from the last tone to the start and from path
# done to the first result beat. The bench workload measured 2,987 cycles
# for 2,943 slots of the release 1.0 schedule.
OUTSIDE = 2987 - 2943

# Slots from path done to the start of the next path
HANDOVER = 1

# Tones of one step come one tone apart, 18 x 2^k cycles
TONE_SPACING = 18


def chain_steps(p):
    return STAGES - p


# ---- release 1.0 schedule ---------------------------------------------------

def release_phases():
    combine = 150 + 102 + 11 + 8 + 11
    stream = PASSES * 2 * COPY_WORDS
    chains = sum(12 * chain_steps(p) for p in range(PASSES))
    return [
        ("combine", combine, 76, 74, 146, 207),
        ("ifft", STAGES * (2 * BUTTERFLIES + TURNAROUND), 896, 896, 896, 896),
        ("held", 1, 0, 0, 0, 0),
        ("magnitude", 128, 128, 0, 128, 128),
        ("covariance", stream + chains, 1072, 1072, 936, 72),
        ("drain", 16, 0, 0, 0, 0),
    ]


# ---- revised schedule -------------------------------------------------------

def revised_phases():
    last_step_store = 2 * STEPS + 5
    combine = last_step_store + TURNAROUND + 8 + 11

    # one slot a copy word, the lane 1 store one slot later
    stream = PASSES * (COPY_WORDS + 1)
    stream_lane0 = sum(COPY_WORDS - 2 * p for p in range(PASSES))
    stream_lane1 = sum(COPY_WORDS - 2 * p - 1 for p in range(PASSES))

    # first step loads every word, later steps only the new ones
    chains = 0
    for p in range(PASSES):
        steps = chain_steps(p)
        if steps == 0:
            continue
        first, later = (8, 4) if p == 0 else (12, 8)
        chains += first + later * (steps - 1)
    chain_lane = 4 * sum(chain_steps(p) for p in range(PASSES))
    entries = 2 * sum(chain_steps(p) for p in range(PASSES))

    return [
        ("combine", combine, 76, 74, 146, 150),
        ("ifft", STAGES * (2 * BUTTERFLIES + TURNAROUND), 896, 896, 896, 896),
        ("held", 1, 0, 0, 0, 0),
        ("magnitude", 128, 128, 0, 128, 128),
        ("covariance", stream + chains, stream_lane0 + chain_lane, stream_lane1 + chain_lane,
         PASSES * COPY_WORDS + chains, 2 * PASSES + entries),
        ("drain", 16, 0, 0, 0, 0),
    ]


# ---- report -----------------------------------------------------------------

def report(name, phases, paths, tone_log2):
    print(f"{name}")
    print(f"  {'phase':<12}{'slots':>7}{'lane 0':>9}{'lane 1':>9}{'load':>9}{'store':>9}")
    for phase, slots, lane0, lane1, load, store in phases:
        shares = [100.0 * count / slots for count in (lane0, lane1, load, store)]
        print(f"  {phase:<12}{slots:>7}" + "".join(f"{share:>8.0f}%" for share in shares))
    total = sum(phase[1] for phase in phases)
    first = total + OUTSIDE
    period = total + HANDOVER
    spacing = TONE_SPACING << tone_log2
    print(f"  start to done {total}, first path {first} (TONE_LOG2 = {tone_log2})")

    # queued in the order of the step-71 stores, the last waits only for earlier tones
    queued = max(first, first + (paths - 1) * (period - spacing))
    print(f"  queued in store order: last of {paths} at most {queued} in any order")

    # in path order, with the step-71 tones reversed
    reverse = first + (paths - 1) * (period + spacing)
    print(f"  in path order, step-71 tones reversed: path {paths - 1} {reverse}")

    before_magnitude = phases[0][1] + phases[1][1]
    release = HANDOVER + period + before_magnitude
    print(f"  a release within {release} cycles of PATH_DONE adds no wait, "
          f"and {9000 - queued} cycles of wait are left for the last path")
    return queued


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--paths", type=int, default=4)
    parser.add_argument("--tone-log2", type=int, default=0)
    args = parser.parse_args()
    report("release 1.0", release_phases(), args.paths, args.tone_log2)
    report("revised", revised_phases(), args.paths, args.tone_log2)


if __name__ == "__main__":
    main()
