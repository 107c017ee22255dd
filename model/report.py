import sys
from multiprocessing import Pool

import reference
import slot_model

WORKERS = 2


def measure(settings):
    try:
        return slot_model.run(**settings)
    except slot_model.Deadlock as error:
        return f"deadlock: {error}"
    except reference.TableOverflow as error:
        return f"overflow: {error}"


def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    print(title)
    print()
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    print()


def lines(result):
    return result if isinstance(result, str) else f"{result.lines_per_cycle:.2f}"


def percent(value):
    return f"{100 * value:.1f}"


def main():
    cases = {}

    # FORMATS AND ADDRESSING
    for fmt in reference.FORMAT_NAMES:
        cases["format", fmt, False] = dict(fmt=fmt)
        if reference.BLOCK_BYTES[fmt] == 16:
            cases["format", fmt, True] = dict(fmt=fmt, byte_units=True)

    # WORKLOADS
    for workload in ("walk", "random", "footprint"):
        for hit_latency in (11, 14):
            cases["workload", workload, hit_latency] = dict(workload=workload, hit_latency=hit_latency)

    # L2 ROUND TRIP
    round_trips = range(100, 401, 50)
    for round_trip in round_trips:
        for hit_latency in (11, 14):
            cases["l2", round_trip, hit_latency] = dict(l2_round_trip=round_trip, hit_latency=hit_latency)
        cases["l2", round_trip, "release"] = dict(l2_round_trip=round_trip, hit_latency=14, release_after_walk=True)

    # L1 DEPTH
    depths = range(8, 33, 4)
    for depth in depths:
        for hit_latency in (11, 14):
            cases["depth", depth, hit_latency] = dict(l1_depth=depth, hit_latency=hit_latency)

    # HIT LATENCY
    for hit_latency in range(9, 15):
        cases["latency", hit_latency] = dict(hit_latency=hit_latency)

    # CREDITS
    for credits in (8, 16):
        cases["l2credits", credits] = dict(l2_credits=credits)
    for credits in (8, 10, 11, 12, 14):
        cases["credits", credits] = dict(return_credits=credits, hit_latency=14)

    # HOLD AND FILL RULES
    cases["rule", "spec"] = dict(hit_latency=14)
    cases["rule", "reserve5"] = dict(hit_latency=14, hold_reserve=5)
    cases["rule", "nopermit"] = dict(hit_latency=14, permit_on_hold=False)
    cases["rule", "forced1"] = dict(hit_latency=14, forced_fill_after=1)
    cases["rule", "release"] = dict(hit_latency=14, release_after_walk=True)
    cases["rule", "entries24"] = dict(hit_latency=14, miss_entries=24)

    # SEEDS
    for seed in (1, 2, 3):
        cases["seed", seed, "spec"] = dict(hit_latency=14, seed=seed)
        cases["seed", seed, "release"] = dict(hit_latency=14, seed=seed, release_after_walk=True)

    keys = list(cases)
    with Pool(WORKERS) as pool:
        results = dict(zip(keys, pool.map(measure, [cases[key] for key in keys])))

    base = slot_model.Config()
    print(f"Texture walk unless named: L2 round trip {base.l2_round_trip}, L1 depth {base.l1_depth}, "
          f"{base.return_credits} return credits, {base.l2_credits} L2 credits, hold at {base.hold_reserve} free, "
          f"{base.cycles - base.warmup} cycles measured after {base.warmup} of warm-up, seed {base.seed}.")
    print()

    rows = []
    for fmt, name in reference.FORMAT_NAMES.items():
        for byte_units in (False, True):
            result = results.get(("format", fmt, byte_units))
            if result is None:
                continue
            counts = result.bank_requests
            rows.append((name, "8-byte units" if byte_units else "block index", sum(1 for count in counts if count),
                         lines(result), result.max_hit_latency, min(counts), max(counts)))
    table("Formats (hit latency 11)", ("format", "addressing", "banks used", "lines/cycle", "max hit",
                                       "fewest requests", "most requests"), rows)

    rows = []
    for workload in ("walk", "random", "footprint"):
        for hit_latency in (11, 14):
            result = results["workload", workload, hit_latency]
            rows.append((workload, hit_latency, lines(result), result.max_hit_latency,
                         percent(result.miss_fraction), percent(result.hold_fraction)))
    table("Workloads", ("workload", "hit latency", "lines/cycle", "max hit", "miss+merge %", "bank on hold %"), rows)

    rows = []
    for round_trip in round_trips:
        rows.append((round_trip, lines(results["l2", round_trip, 11]), lines(results["l2", round_trip, 14]),
                     lines(results["l2", round_trip, "release"]),
                     f"{results['l2', round_trip, 14].mean_fill_latency:.0f}"))
    table("L2 round trip", ("round trip", "hit 11", "hit 14", "hit 14, entry freed after walk",
                            "mean fill latency (hit 14)"), rows)

    rows = []
    for depth in depths:
        rows.append((depth, lines(results["depth", depth, 11]), lines(results["depth", depth, 14]),
                     percent(results["depth", depth, 14].hold_fraction)))
    table("L1 pending depth", ("depth", "hit 11", "hit 14", "bank on hold % (hit 14)"), rows)

    rows = []
    for hit_latency in range(9, 15):
        result = results["latency", hit_latency]
        rows.append((hit_latency, lines(result), result.max_hit_latency))
    table("Hit latency (depth 24)", ("hit latency", "lines/cycle", "max hit"), rows)

    rows = []
    for credits in (8, 16):
        result = results["l2credits", credits]
        rows.append((credits, lines(result), f"{result.l2_returns_per_cycle:.3f}", result.max_l2_buffer,
                     percent(result.hold_fraction)))
    table("L2 credits (40-cycle loop)", ("credits", "lines/cycle", "L2 returns/cycle", "most buffered",
                                         "bank on hold %"), rows)

    rows = []
    for credits in (8, 10, 11, 12, 14):
        result = results["credits", credits]
        slots = result.slots
        rows.append((credits, lines(result), percent(slots["credit"] / sum(slots.values()))))
    table("Return credits (hit latency 14)", ("credits", "lines/cycle", "slots closed for credit %"), rows)

    rows = []
    labels = dict(spec="specification", reserve5="hold at 5 free", nopermit="held slot without permit",
                  forced1="forced fill after one slot", release="entry freed after walk",
                  entries24="24 miss entries")
    for name, label in labels.items():
        result = results["rule", name]
        if isinstance(result, str):
            rows.append((label, result, "", ""))
        else:
            rows.append((label, lines(result), result.max_entries_used, percent(result.hold_fraction)))
    table("Hold and fill rules (hit latency 14)", ("rule", "lines/cycle", "most entries used", "bank on hold %"), rows)

    rows = []
    for seed in (1, 2, 3):
        specified = results["seed", seed, "spec"]
        released = results["seed", seed, "release"]
        rows.append((seed, lines(specified), percent(specified.miss_fraction), lines(released)))
    table("Seeds (hit latency 14)", ("seed", "lines/cycle", "miss+merge %", "entry freed after walk"), rows)

    # the two broken rules must be caught, and the specified one must run
    caught = all(isinstance(results["rule", key], str) for key in ("reserve5", "nopermit"))
    return 0 if caught and not isinstance(results["rule", "spec"], str) else 1


if __name__ == "__main__":
    sys.exit(main())
