#!/usr/bin/env python3
# Neglog exactness proof

import argparse
import os
import sys
import time
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import hdm_model as model

PRECISION = 256
COUNT_LIMIT = 255
RTL_FRACTION = 25


# Neighbourhood classes

def bin_classes():
    # Group the 256 bins by the (weight, multiplier) multiset of their 3x3 neighbourhood
    # and by the multipliers of the bins outside it.
    classes = {}
    for address in range(model.BINS):
        row, column = divmod(address, model.GRID)
        near = {}
        for delta_row in (-1, 0, 1):
            for delta_column in (-1, 0, 1):
                near_row = row + delta_row
                near_column = column + delta_column
                if 0 <= near_row < model.GRID and 0 <= near_column < model.GRID:
                    weight = model.KERNEL[delta_row + 1] * model.KERNEL[delta_column + 1]
                    near[near_row * model.GRID + near_column] = weight
        groups = {}
        for neighbour, weight in near.items():
            groups.setdefault((weight, model.bin_multiplier(neighbour)), []).append(neighbour)
        far = {}
        for other in range(model.BINS):
            if other not in near:
                far.setdefault(model.bin_multiplier(other), []).append(other)
        key = (tuple(sorted((group, len(members)) for group, members in groups.items())),
               tuple(sorted((multiplier, len(members)) for multiplier, members in far.items())))
        if key not in classes:
            classes[key] = {"bin": address, "near": groups, "far": far, "members": 0}
        classes[key]["members"] += 1
    return list(classes.values())


def split_count(limit):
    parts = []
    part = 1
    while limit > 0:
        parts.append(min(part, limit))
        limit -= parts[-1]
        part *= 2
    return parts


def near_sets(groups, smoothed_limit=model.MAX_SMOOTHED, total_limit=None):
    # Bounded knapsack over the neighbourhood: sets[s] has bit S_near set when some counts
    # give smoothed count s with neighbourhood total S_near. Snapshots follow each group.
    sets = [0] * (smoothed_limit + 1)
    sets[0] = 1
    mask = (1 << (total_limit + 1)) - 1 if total_limit is not None else None
    snapshots = [list(sets)]
    for (weight, multiplier), members in sorted(groups.items()):
        for part in split_count(COUNT_LIMIT * len(members)):
            step = weight * part
            cost = multiplier * part
            for smoothed in range(smoothed_limit, step - 1, -1):
                below = sets[smoothed - step]
                if below:
                    sets[smoothed] |= below << cost
                    if mask is not None:
                        sets[smoothed] &= mask
        snapshots.append(list(sets))
    return sets, snapshots


def far_set(far):
    reachable = 1
    for multiplier, members in sorted(far.items()):
        for part in split_count(COUNT_LIMIT * len(members)):
            reachable |= reachable << (multiplier * part)
    return reachable


class Reachable:
    def __init__(self):
        self.classes = bin_classes()
        for entry in self.classes:
            entry["sets"], _ = near_sets(entry["near"])
            far = far_set(entry["far"])
            top = far.bit_length() - 1
            gap = max(value for value in range(64) if not (far >> value) & 1) + 1
            # Check that the far sums are contiguous between the low and high gaps.
            middle = (1 << (top - 2 * gap + 1)) - 1
            assert (far >> gap) & middle == middle
            entry["far_set"] = far
            entry["far_top"] = top
            entry["far_gap"] = gap

    def far_has(self, entry, low, high):
        low = max(low, 0)
        high = min(high, entry["far_top"])
        if low > high:
            return False
        if high >= entry["far_gap"] and low <= entry["far_top"] - entry["far_gap"]:
            return True
        return ((entry["far_set"] >> low) & ((1 << (high - low + 1)) - 1)) != 0

    def find(self, smoothed, low, high):
        # Return (class, S_near) for some reachable S in [low, high] with this s, or None.
        for entry in self.classes:
            near = entry["sets"][smoothed]
            first = max(low - entry["far_top"], 0)
            if first > high:
                continue
            window = (near >> first) & ((1 << (high - first + 1)) - 1)
            while window:
                lowest = window & -window
                value = first + lowest.bit_length() - 1
                window ^= lowest
                if self.far_has(entry, low - value, high - value):
                    return entry, value
        return None

    def total_bounds(self, smoothed):
        low = min((entry["sets"][smoothed] & -entry["sets"][smoothed]).bit_length() - 1
                  for entry in self.classes if entry["sets"][smoothed])
        return low, model.MAX_TOTAL


# Exact thresholds

def exact_brackets():
    return [model.exp_bracket(step, PRECISION) for step in range(model.NEGLOG_STEPS)]


def exact_threshold(smoothed, bracket):
    # Smallest S with S > s*e^((k+0.5)/4).
    low, high = bracket
    first = (smoothed * low >> PRECISION) + 1
    if first != (smoothed * high >> PRECISION) + 1:
        raise ArithmeticError("threshold undecided at s=%d" % smoothed)
    return first


def hardware_threshold(smoothed, constant, fraction):
    # Smallest S with S*2^F >= s*C_k.
    return -((-smoothed * constant) >> fraction)


def check_fraction(fraction, reachable, brackets, stop_at_first=False, deadline=None):
    constants = model.neglog_constants(fraction)
    candidates = 0
    failures = []
    for smoothed in range(1, model.MAX_SMOOTHED + 1):
        if deadline is not None and time.monotonic() > deadline:
            raise TimeoutError("proof ran out of time at F=%d" % fraction)
        for step in range(model.NEGLOG_STEPS):
            exact = exact_threshold(smoothed, brackets[step])
            hardware = hardware_threshold(smoothed, constants[step], fraction)
            low = max(min(exact, hardware), smoothed)
            high = min(max(exact, hardware) - 1, model.MAX_TOTAL)
            if low > high:
                continue
            candidates += 1
            found = reachable.find(smoothed, low, high)
            if found is None:
                continue
            entry, near_total = found
            total = None
            for value in range(low, high + 1):
                if reachable.far_has(entry, value - near_total, value - near_total):
                    total = value
                    break
            failures.append((smoothed, total, step, entry))
            if stop_at_first:
                return candidates, failures
    return candidates, failures


# Witness histogram

def solve_far(remainder, far):
    # Split a far total over 16, 12 and 9 bins within their count limits.
    limits = {multiplier: COUNT_LIMIT * len(members) for multiplier, members in far.items()}
    for corner in range(min(limits.get(9, 0), remainder // 9) + 1):
        rest = remainder - 9 * corner
        if rest % 4:
            continue
        quarter = rest // 4
        edge = (3 * quarter) % 4
        inner = (quarter - 3 * edge) // 4
        if inner > limits.get(16, 0):
            extra = -(-(inner - limits.get(16, 0)) // 3)
            edge += 4 * extra
            inner -= 3 * extra
        if inner < 0 or edge > limits.get(12, 0):
            continue
        return {16: inner, 12: edge, 9: corner}
    return None


def spread(total, members, counts):
    for member in members:
        part = min(total, COUNT_LIMIT)
        counts[member] += part
        total -= part
    assert total == 0


def witness(smoothed, total, entry, point=0):
    sets, snapshots = near_sets(entry["near"], smoothed, total)
    groups = sorted(entry["near"].items())
    far = entry["far_set"]
    near_total = None
    window = sets[smoothed]
    while window:
        lowest = window & -window
        value = lowest.bit_length() - 1
        window ^= lowest
        if (far >> (total - value)) & 1 and solve_far(total - value, entry["far"]) is not None:
            near_total = value
            break
    assert near_total is not None
    counts = [0] * model.BINS

    # Walk the groups backwards through the snapshots.
    remaining_s = smoothed
    remaining_total = near_total
    for index in range(len(groups) - 1, -1, -1):
        (weight, multiplier), members = groups[index]
        before = snapshots[index]
        for count in range(COUNT_LIMIT * len(members) + 1):
            rest_s = remaining_s - weight * count
            rest_total = remaining_total - multiplier * count
            if rest_s < 0 or rest_total < 0:
                break
            if (before[rest_s] >> rest_total) & 1:
                spread(count, members, counts)
                remaining_s = rest_s
                remaining_total = rest_total
                break
        else:
            raise AssertionError("backtrack failed")
    assert remaining_s == 0 and remaining_total == 0

    split = solve_far(total - near_total, entry["far"])
    for multiplier, amount in split.items():
        spread(amount, entry["far"].get(multiplier, []), counts)

    histogram = [[0] * model.POINTS for _ in range(model.BINS)]
    for address, count in enumerate(counts):
        histogram[address][point] = count
    return histogram, entry["bin"]


def verify_witness(smoothed, total, entry, fraction):
    histogram, address = witness(smoothed, total, entry)
    totals = model.point_totals(histogram)
    smoothed_grid = model.smoothed_counts(histogram)
    assert totals[0] == total and smoothed_grid[address][0] == smoothed
    exact = model.entry_exact(smoothed, total)
    hardware = model.entry_hardware(smoothed, total, fraction)
    built = model.word_entries(model.build_table(histogram, fraction)[address])[0]
    return histogram, address, exact, hardware, built


# Report functions

def print_constants(fraction):
    constants = model.neglog_constants(fraction)
    print("// C_k = round(e^((k+0.5)/4) * 2^%d), k = 0..%d" % (fraction, model.NEGLOG_STEPS - 1))
    print("localparam int unsigned NEGLOG_F = %d;" % fraction)
    print("localparam logic [63:0] NEGLOG_C [%d] = '{" % model.NEGLOG_STEPS)
    for step, constant in enumerate(constants):
        separator = "," if step < model.NEGLOG_STEPS - 1 else ""
        print("  64'h%016x%s" % (constant, separator))
    print("};")


def describe_failure(failure, fraction):
    smoothed, total, step, entry = failure
    histogram, address, exact, hardware, built = verify_witness(smoothed, total, entry, fraction)
    row, column = divmod(address, model.GRID)
    print("  F=%d fails at s=%d S=%d (k=%d): exact entry %d, method entry %d" %
          (fraction, smoothed, total, step, exact, hardware))
    near = []
    for delta_row in (-1, 0, 1):
        for delta_column in (-1, 0, 1):
            near_row = row + delta_row
            near_column = column + delta_column
            if 0 <= near_row < model.GRID and 0 <= near_column < model.GRID:
                near.append("(%d,%d)=%d" % (near_row, near_column, histogram[near_row * model.GRID + near_column][0]))
    far = sum(counts[0] * model.bin_multiplier(other) for other, counts in enumerate(histogram)
              if max(abs(other // model.GRID - row), abs(other % model.GRID - column)) > 1)
    print("    witness for point 0 at bin (%d,%d): %s, far bins add %d to S, builder entry %d" %
          (row, column, " ".join(near), far, built))
    return exact != hardware and built == hardware


def entry_bounds(reachable, fraction=RTL_FRACTION):
    # Return the least and largest entry of any reachable (s, S) with s > 0,
    # from the least ratio S/s of the reachable set and the largest total.
    constants = model.neglog_constants(fraction)
    least = min(reachable.total_bounds(smoothed)[0] / smoothed for smoothed in range(1, model.MAX_SMOOTHED + 1))
    scale = 1 << fraction
    lowest = sum(1 for constant in constants if least * scale >= constant)
    highest = sum(1 for constant in constants if model.MAX_TOTAL * scale >= constant)
    return lowest, highest, least


def search_indices(entry, bits=6):
    # Return the threshold indices that the search forms on its way to an
    # entry, most significant bit first: the bits found above the trial bit,
    # then the trial bit clear and ones below it (the trial entry less one).
    indices = []
    for bit in range(bits - 1, -1, -1):
        prefix = (entry >> (bit + 1)) << (bit + 1)
        indices.append(prefix | ((1 << bit) - 1))
    return indices


def tested_indices(reachable, fraction=RTL_FRACTION):
    # Return the threshold indices that any input can make the search test:
    # those on the path of an entry between the bounds, and on the path of
    # entry 63, which a point with no smoothed count gets
    lowest, highest, least = entry_bounds(reachable, fraction)
    tested = {}
    for entry in list(range(lowest, highest + 1)) + [model.NEGLOG_STEPS]:
        for index in search_indices(entry):
            tested.setdefault(index, entry)
    return tested, lowest, highest, least


def main():
    parser = argparse.ArgumentParser(description="Prove the neglog threshold method exact.")
    parser.add_argument("--first", type=int, default=8, help="smallest F tried")
    parser.add_argument("--last", type=int, default=40, help="largest F tried")
    parser.add_argument("--fraction", type=int, help="check this F only")
    parser.add_argument("--fail-demo", type=int, nargs="?", const=24, metavar="F",
                        help="show the failure of a too small F (24 if none given)")
    parser.add_argument("--time-limit", type=float, default=50.0, help="seconds before the run fails")
    parser.add_argument("--quiet-constants", action="store_true", help="skip the constant tables")
    parser.add_argument("--indices", action="store_true",
                        help="list the threshold indices that some reachable input makes the search test")
    options = parser.parse_args()
    started = time.monotonic()
    deadline = started + options.time_limit

    # Build the reachable set
    print("building reachable (s, S) set")
    reachable = Reachable()
    brackets = exact_brackets()
    for entry in reachable.classes:
        near_count = sum(len(members) for members in entry["near"].values())
        print("  class of bin %3d: %3d bins, %d neighbours, far sums 0..%d, far gaps below %d" %
              (entry["bin"], entry["members"], near_count, entry["far_top"], entry["far_gap"]))
    smallest_ratio = min(reachable.total_bounds(smoothed)[0] / smoothed
                         for smoothed in range(1, model.MAX_SMOOTHED + 1))
    print("  s in 1..%d, S in S_min(s)..%d, min S/s = %.4f (so S >= s)" %
          (model.MAX_SMOOTHED, model.MAX_TOTAL, smallest_ratio))
    assert smallest_ratio >= 1
    print("  done in %.2f s" % (time.monotonic() - started))

    if options.indices:
        tested, lowest, highest, least = tested_indices(reachable)
        print("entries of s > 0 lie in %d..%d (S/s from %.4f to %d), s = 0 gives %d" %
              (lowest, highest, least, model.MAX_TOTAL, model.NEGLOG_STEPS))
        print("never tested: %s" % " ".join(str(index) for index in range(64) if index not in tested))
        for index in (1, 2):
            print("index %d: on the path of entry %d" % (index, tested[index]))

        # One count in a corner bin is reachable and gives the least ratio, 9/4
        corner = [[0] * model.POINTS for _ in range(model.BINS)]
        corner[0][0] = 1
        smoothed = model.smoothed_counts(corner)[0][0]
        total = model.point_totals(corner)[0]
        entry = model.entry_hardware(smoothed, total)
        print("a count of point 0 in corner bin 0 alone: s=%d S=%d, entry %d, search path %s" %
              (smoothed, total, entry, search_indices(entry)))
        return 0

    if options.fail_demo is not None:
        fraction = options.fail_demo
        print("checking F=%d" % fraction)
        candidates, failures = check_fraction(fraction, reachable, brackets, deadline=deadline)
        print("  %d candidate (s, k), %d reachable failures" % (candidates, len(failures)))
        for failure in failures[:4]:
            describe_failure(failure, fraction)
        print("FAIL: F=%d is not exact" % fraction if failures else "PASS: F=%d is exact" % fraction)
        return 1 if failures else 0

    if options.fraction is not None:
        candidates, failures = check_fraction(options.fraction, reachable, brackets, deadline=deadline)
        print("F=%d: %d candidate (s, k), %d reachable failures" % (options.fraction, candidates, len(failures)))
        if failures:
            describe_failure(failures[0], options.fraction)
            print("FAIL")
            return 1
        print("PASS")
        return 0

    # Search for the smallest F
    smallest = None
    for fraction in range(options.first, options.last + 1):
        candidates, failures = check_fraction(fraction, reachable, brackets, stop_at_first=True, deadline=deadline)
        if failures:
            verdict = "fails at s=%d S=%d" % failures[0][:2]
        else:
            verdict = "passes, %d (s, k) candidates, none reachable" % candidates
        print("F=%2d %s  %.2f s" % (fraction, verdict, time.monotonic() - started))
        if not failures:
            smallest = fraction
            break
    if smallest is None:
        print("FAIL: no F up to %d is exact" % options.last)
        return 1

    # Confirm the failure of F-1 and the RTL value
    print("counterexamples for F=%d" % (smallest - 1))
    candidates, failures = check_fraction(smallest - 1, reachable, brackets, deadline=deadline)
    confirmed = all(describe_failure(failure, smallest - 1) for failure in failures)
    print("  %d reachable failures of %d candidates, all confirmed by the builder: %s" %
          (len(failures), candidates, "yes" if confirmed else "no"))
    if not failures or not confirmed:
        print("FAIL: F=%d should fail" % (smallest - 1))
        return 1
    for fraction in sorted({smallest, RTL_FRACTION}):
        candidates, failures = check_fraction(fraction, reachable, brackets, deadline=deadline)
        print("F=%d: %d candidate (s, k), %d reachable failures" % (fraction, candidates, len(failures)))
        if failures:
            print("FAIL: F=%d is not exact" % fraction)
            return 1

    if not options.quiet_constants:
        for fraction in sorted({smallest, RTL_FRACTION}):
            print_constants(fraction)
    elapsed = time.monotonic() - started
    if elapsed > options.time_limit:
        print("FAIL: run took %.1f s" % elapsed)
        return 1
    print("PASS: smallest exact F is %d, F=%d is exact, %.2f s" % (smallest, RTL_FRACTION, elapsed))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ArithmeticError, TimeoutError, AssertionError) as error:
        print("FAIL: %s" % error)
        sys.exit(1)
