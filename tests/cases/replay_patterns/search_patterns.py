#!/usr/bin/env python3
# Usage: search_patterns.py [TABLE ...]
# Prints the lane 0 line patterns of tb/gue_tb_env.sv as SystemVerilog tables.
import random
import sys

# keep the source folder free of bytecode caches
sys.dont_write_bytecode = True

from cycle_model import OrderFault, never_written, simulate, written_by_row_only

LINE_COUNT = 13
POPULATION = 30
PARENTS = 10
ITEMS_PER_LINE = 30


class Target:
    def __init__(self, name, fault, seed, iterations, wrong_bit_guided=False):
        self.name = name
        self.fault = fault
        self.seed = seed
        self.iterations = iterations
        self.wrong_bit_guided = wrong_bit_guided


TARGETS = [
    Target("ENTRY_25_BEFORE_8", OrderFault(8, 25, row_grant_ignores_column=True), 1, 20000),
    Target("ENTRIES_10_AND_28", OrderFault(10, 28, never_written), 1, 20000),
    Target("ENTRIES_6_AND_29", OrderFault(6, 29, written_by_row_only), 2, 20000, wrong_bit_guided=True),
]


# FITNESS
# A pattern that makes the faulty queue grant no entry or two scores above
# every other. The rest are ranked by how close the fault-free queue comes to
# three requests with the third between the pair in age. A fault that only
# writes the bit at the wrong time is guided by the cycles in which the faulty
# bit differs from the true one, because most pair requests fall outside them.
def padded(lines):
    lines = list(lines)
    while len(lines) % 4:
        lines.append(100 + len(lines))
    return lines


def fitness(lines, target):
    fault = target.fault
    beats = padded(lines)
    clean = simulate(beats, pair=(fault.row, fault.column))
    if clean.caught:
        raise RuntimeError("fault-free queue granted %s at cycle %d" % clean.caught)
    faulty = simulate(beats, fault)
    score = (1000 if faulty.caught else 0) + 2 * clean.most_requests - 0.01 * len(lines)
    if target.wrong_bit_guided:
        score += 100 * min(faulty.wrong_requests, 8) + 20 * min(clean.third_between, 8) + 10 * min(clean.both_request, 10) \
            + 2 * min(clean.one_requests, 10) + 0.05 * min(faulty.wrong_valid, 400)
    else:
        score += 100 * min(clean.third_between, 8) + 10 * min(clean.both_request, 10) \
            + 2 * min(clean.one_requests, 10) + 0.05 * min(clean.both_valid, 200)
    return score, faulty.caught


# MUTATION
def mutate(lines, rng):
    lines = list(lines)
    for _ in range(rng.randint(1, 4)):
        operation = rng.randint(0, 5)
        if operation == 0 and lines:
            lines[rng.randrange(len(lines))] = rng.randint(0, LINE_COUNT - 1)
        elif operation == 1 and len(lines) < 200:
            lines.insert(rng.randrange(len(lines) + 1), rng.randint(0, LINE_COUNT - 1))
        elif operation == 2 and len(lines) > 5:
            del lines[rng.randrange(len(lines))]
        elif operation == 3 and lines and len(lines) < 180:
            start = rng.randrange(len(lines))
            end = min(len(lines), start + rng.randint(1, 10))
            lines[start:start] = lines[start:end]
        elif operation == 4 and len(lines) > 2:
            index = rng.randrange(len(lines) - 1)
            lines[index], lines[index + 1] = lines[index + 1], lines[index]
        elif operation == 5 and lines:
            index = rng.randrange(len(lines))
            lines.insert(index, lines[index])
    return lines


# SEARCH
# A chain of line 0 first fills the queue, then random lines follow.
def search(target):
    rng = random.Random(target.seed)
    population = []
    for _ in range(POPULATION):
        lines = [0] * rng.randint(0, 40) + [rng.randint(0, LINE_COUNT - 1) for _ in range(rng.randint(30, 120))]
        population.append((fitness(lines, target)[0], lines))
    for iteration in range(target.iterations):
        population.sort(reverse=True)
        population = population[:POPULATION]
        parent = rng.choice(population[:PARENTS])[1]
        child = mutate(parent, rng)
        score, caught = fitness(child, target)
        if caught:
            return child, iteration, caught
        population.append((score, child))
    return None, target.iterations, None


def table(name, lines):
    rows = []
    for start in range(0, len(lines), ITEMS_PER_LINE):
        rows.append("    " + ", ".join(str(line) for line in lines[start:start + ITEMS_PER_LINE]))
    return "  localparam int %s [%d] = '{\n%s};\n" % (name, len(lines), ",\n".join(rows))


def main(names):
    unknown = set(names) - {target.name for target in TARGETS}
    if unknown:
        sys.exit("error: no table named %s" % ", ".join(sorted(unknown)))
    failed = False
    tables = []
    for target in TARGETS:
        if names and target.name not in names:
            continue
        lines, iteration, caught = search(target)
        if lines is None:
            print("error: %s not found in %d iterations from seed %d" % (target.name, iteration, target.seed), file=sys.stderr)
            failed = True
            continue
        print("%s: %s at cycle %d after %d iterations" % (target.name, caught[0], caught[1], iteration + 1), file=sys.stderr)
        tables.append(table(target.name, lines))
    print("\n".join(tables), end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
