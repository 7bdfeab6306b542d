# Model consistency check

import argparse
import sys

from model import sqrd_fixed as fixed
from model import sqrd_model as model
from model import sqrd_schedule as sched

CASE_FILES = ("tests/cases/tile_directed.hex", "tests/cases/tile_random.hex", "tests/cases/tile_extra.hex",
              "tests/cases/top_mixed.hex")


def check_file(path, pruned, full, words):
    cases = model.read_cases(path)
    if not cases:
        raise RuntimeError(f"{path} holds no case")
    failures = 0
    events = fixed.Counters()
    for number, (tone, expected) in enumerate(cases):
        program_beats, program_state = model.run_program(tone, pruned)
        full_beats, _ = model.run_program(tone, full)
        table_beats, table_state = model.run_table(tone, words)
        events.merge(program_state.counters)
        # Compare interpreters, programs and the file
        problems = []
        if program_beats != table_beats or program_state.counters.events != table_state.counters.events:
            problems.append("cycle interpreter differs from the op-order interpreter")
        if program_beats != full_beats:
            problems.append("pruned program differs from the full program")
        if program_beats != expected:
            problems.append("result differs from the case file")
        for problem in problems:
            print(f"check: FAIL {path} case {number}: {problem}")
        failures += bool(problems)
    print(f"check: {path} {len(cases)} cases, {len(cases) - failures} passed, events {events}")
    return len(cases), failures


def main():
    parser = argparse.ArgumentParser(description="Model consistency check")
    parser.add_argument("--table", default="rtl/tile/sqrd_sequencer_table.v")
    parser.add_argument("cases", nargs="*", default=list(CASE_FILES))
    arguments = parser.parse_args()

    pruned = sched.generate().operations
    full = sched.build_program(prune=False)
    sched.allocate_directions(full)
    print(f"check: {len(pruned)} operations scheduled, {len(full)} in the full program")
    words = sched.read_table(arguments.table)
    print(f"check: {arguments.table} holds {len(words)} cycles")

    # Run every case file
    total = 0
    failed = 0
    for path in arguments.cases:
        count, failures = check_file(path, pruned, full, words)
        total += count
        failed += failures
    print(f"{total - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
