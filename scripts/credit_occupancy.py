#!/usr/bin/env python3
import argparse
from collections import defaultdict


def arrivals(lanes, slices):
    share = 1.0 / slices
    table = [0.0] * (lanes + 1)
    table[0] = 1.0
    for _ in range(lanes):
        table = [table[k] * (1 - share) + (table[k - 1] * share if k else 0.0) for k in range(lanes + 1)]
    return table


def stationary(forward, back, writeback, banks, lanes, slices, cycles):
    arrival = arrivals(lanes, slices)
    state = {((0,) * forward, 0, (0,) * back, (0,) * writeback): 1.0}
    for _ in range(cycles):
        following = defaultdict(float)
        for (transit, queued, returning, issued), weight in state.items():
            # a pop waits when the read ahead of it meets the writeback of the operation popped writeback cycles earlier
            if not queued:
                reads = [(0, 1.0)]
            elif writeback and issued[-1]:
                reads = [(1, 1 - 1.0 / banks), (0, 1.0 / banks)]
            else:
                reads = [(1, 1.0)]
            for count, chance in enumerate(arrival):
                for read, read_chance in reads:
                    entering = transit[-1] if forward else count
                    moved = (count,) + transit[:-1] if forward else ()
                    key = (moved, queued - read + entering, ((read,) + returning[:-1]) if back else (), ((read,) + issued[:-1]) if writeback else ())
                    following[key] += weight * chance * read_chance
        state = following
    occupancy = defaultdict(float)
    for (transit, queued, returning, issued), weight in state.items():
        occupancy[sum(transit) + queued + sum(returning)] += weight
    return occupancy


def blocked(occupancy, credits, slices):
    share = 1.0 / slices
    first = sum(weight for held, weight in occupancy.items() if held >= credits)
    second = sum(weight for held, weight in occupancy.items() if held + 1 >= credits)
    return (first + share * second + (1 - share) * first) / 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--forward", type=int, default=3)
    parser.add_argument("--back", type=int, default=1)
    parser.add_argument("--writeback", type=int, default=5)
    parser.add_argument("--banks", type=int, default=4)
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--slices", type=int, default=8)
    parser.add_argument("--cycles", type=int, default=100)
    parser.add_argument("--credits", type=int, nargs="+", default=[4, 8, 9, 10])
    options = parser.parse_args()

    occupancy = stationary(options.forward, options.back, options.writeback, options.banks, options.lanes, options.slices, options.cycles)
    loop = options.forward + options.back + 2
    print(f"credit loop {loop} cycles, writeback {options.writeback} cycles after the pop")

    print("held  probability")
    for held in sorted(occupancy):
        if occupancy[held] >= 1e-12:
            print(f"{held:4d}  {occupancy[held]:.3e}")

    print("credits  blocked per request")
    for credits in options.credits:
        print(f"{credits:7d}  {blocked(occupancy, credits, options.slices):.3e}")


if __name__ == "__main__":
    main()
