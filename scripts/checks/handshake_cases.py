#!/usr/bin/env python3
import argparse
import random
import sys

PERIOD_F = 0.78125
CROSSING = 0.78125       # clk_ring <-> core bound of the SDC
PIN_SKEW = 4.78125       # ring_rst_n port bound of the SDC
TEST_CROSSING = 0.5
LATE = ["ring_reset", "ring_ack", "core_request", "core_pin", "core_clearing", "core_reset"]
ACCESSES = ["none", "apply", "write", "read"]
SEED = 2202

# RANDOM FAMILIES
# Cases of each family in the functional mode and in test mode.
COUNTS = {
    "ring": (2400, 600),
    "window": (1600, 400),
    "core": (2400, 600),
    "back_to_back": (1200, 300),
    "powerup": (300, 100),
}


def delay(rng, top):
    draw = rng.random()
    if draw < 0.3:
        return 0.0
    if draw < 0.6:
        return top
    return round(rng.uniform(0, top), 4)


def common(rng, test):
    case = {
        "start_ring": round(rng.uniform(0, 10), 4),
        "start_f": round(rng.uniform(0, PERIOD_F), 4),
        "fall_offset": round(rng.uniform(0.05, 9.95), 3),
        "parity": rng.randint(0, 1),
    }
    top = TEST_CROSSING if test else CROSSING
    for name in ("request_delay", "clearing_delay", "ack_delay"):
        case[name] = delay(rng, top)

    # ring_rst_n reaches one side first, or both late by different amounts
    top = TEST_CROSSING if test else PIN_SKEW
    draw = rng.random()
    if draw < 0.35:
        case["pin_delay_ring"], case["pin_delay_core"] = 0.0, delay(rng, top)
    elif draw < 0.7:
        case["pin_delay_ring"], case["pin_delay_core"] = delay(rng, top), 0.0
    else:
        case["pin_delay_ring"], case["pin_delay_core"] = delay(rng, top), delay(rng, top)

    if rng.random() < 0.6:
        case["late"] = rng.choice(LATE)
        case["late_change"] = rng.randint(1, 4)
    if test:
        case["test_mode"] = 1
    return case


def ring_case(rng, test):
    case = common(rng, test)
    if rng.random() >= 0.4:
        case["header"] = rng.randint(-6, 2)
    if rng.random() < 0.75:
        case["firing"] = "every"
        case["fire_time"] = rng.choice([-12, round(rng.uniform(-12, 160), 2)])
    case["access"] = rng.choice(ACCESSES)
    if rng.random() < 0.3:
        case["ring_low"] = rng.randint(8, 20)
        case["ring_low_extra"] = round(rng.uniform(0.05, 9.9), 2)
    return case


def window_case(rng, test):
    case = common(rng, test)
    case["header"] = rng.randint(-6, 2)
    case["firing"] = "one"
    case["fire_time"] = round(rng.uniform(-15, 60), 3)
    case["access"] = rng.choice(["none", "apply"])
    return case


def core_case(rng, test):
    case = common(rng, test)
    if rng.random() >= 0.5:
        case["header"] = rng.randint(-4, 2)
    case["ring_low"] = rng.choice([8, 8, rng.randint(8, 20)])
    case["ring_low_extra"] = round(rng.uniform(0.05, 9.9), 2)
    case["core_offset"] = round(rng.uniform(-320, case["ring_low"] * 10 + 120), 3)
    longest = 40 if test else 320
    case["core_low"] = rng.choice([4 * PERIOD_F + 0.05, round(rng.uniform(4 * PERIOD_F, longest), 3)])
    case["sync_after"] = rng.choice([4, 4, rng.randint(4, 16)])
    if rng.random() < 0.6:
        case["firing"] = "every"
        case["fire_time"] = round(rng.uniform(-12, 200), 2)
    case["access"] = rng.choice(ACCESSES)
    return case


def back_to_back_case(rng, test):
    case = common(rng, test)
    if rng.random() >= 0.5:
        case["header"] = rng.randint(-4, 2)
    case["ring_resets"] = rng.randint(2, 4)
    case["ring_gap"] = round(rng.uniform(1, 60), 2)
    case["ring_low"] = rng.randint(8, 14)
    case["ring_low_extra"] = round(rng.uniform(0.05, 9.9), 2)
    if rng.random() < 0.6:
        case["core_offset"] = round(rng.uniform(-200, 300), 3)
        case["core_resets"] = rng.randint(1, 3)
        case["core_gap"] = round(rng.uniform(5, 120), 2)
        case["core_low"] = round(rng.uniform(4 * PERIOD_F + 0.05, 200), 3)
    if rng.random() < 0.7:
        case["firing"] = "every"
        case["fire_time"] = round(rng.uniform(-12, 200), 2)
    case["access"] = rng.choice(["apply", "apply", "write", "read", "none"])
    return case


def powerup_case(rng, test):
    # Either reset may end first, and ring_rst_n is low for at least 8 clk_ring
    # cycles. The divided clocks of a four-state simulation stay unknown until
    # the first div_sync, while silicon runs them from power-up, so the divider
    # starts unknown only when div_sync comes well ahead of the rise of ring_rst_n.
    start_ring = round(rng.uniform(0, 10), 4)
    case = {
        "start_ring": start_ring,
        "start_f": round(rng.uniform(0, PERIOD_F), 4),
        "powerup_ring": round(rng.uniform(start_ring + 85, 400), 2),
        "powerup_core": round(rng.uniform(1, 400), 2),
        "access": rng.choice(ACCESSES),
        "parity": rng.randint(0, 1),
    }
    if case["powerup_core"] + 20 < case["powerup_ring"]:
        case["unknown_divider"] = 1
    if test:
        case["test_mode"] = 1
        case["powerup_ring"] = round(case["powerup_ring"] / 10, 2)
        case["powerup_core"] = round(case["powerup_core"] / 10, 2)
    return case


MAKERS = {
    "ring": ring_case,
    "window": window_case,
    "core": core_case,
    "back_to_back": back_to_back_case,
    "powerup": powerup_case,
}


def random_cases(seed):
    rng = random.Random(seed)
    for test in (0, 1):
        for family, counts in COUNTS.items():
            for _ in range(counts[test]):
                yield family, MAKERS[family](rng, test)


# GRID
def grid_cases():
    # rst_n falling late in a running ring reset and after its release, toggles at 1
    combos = [{}, {"request_delay": CROSSING, "pin_delay_core": PIN_SKEW},
              {"clearing_delay": CROSSING, "pin_delay_ring": PIN_SKEW},
              {"ack_delay": CROSSING, "pin_delay_core": PIN_SKEW},
              {"request_delay": CROSSING, "late": "core_request", "late_change": 1},
              {"clearing_delay": CROSSING, "late": "core_clearing", "late_change": 1}]
    for ring_low in (8, 20):
        for step in range(70):
            for access in ("apply", "write", "read"):
                for combo in combos:
                    offset = round(ring_low * 10 - 40 + step + 0.37, 2)
                    yield "late_rst_n", dict(parity=1, ring_low=ring_low, core_offset=offset, access=access,
                                             firing="every", fire_time=-12, start_ring=3.3, **combo)

    # margins against the clk_ring phase
    combos = [{}, {"clearing_delay": CROSSING}, {"request_delay": CROSSING},
              {"clearing_delay": CROSSING, "late": "core_clearing", "late_change": 1},
              {"request_delay": CROSSING, "late": "core_request", "late_change": 2},
              {"pin_delay_core": PIN_SKEW},
              {"pin_delay_core": PIN_SKEW, "late": "core_pin", "late_change": 2},
              {"pin_delay_core": PIN_SKEW, "request_delay": 0, "late": "ring_reset", "late_change": 2}]
    for step in range(200):
        for combo in combos:
            yield "ring_phase", dict(parity=1, access="apply", fall_offset=1.0, start_ring=round(step * 0.05, 3),
                                     **combo)

    # cancel window of one firing, the header three clk_ring edges old
    combos = [{}, {"clearing_delay": CROSSING},
              {"clearing_delay": CROSSING, "late": "core_clearing", "late_change": 1},
              {"request_delay": CROSSING, "late": "core_request", "late_change": 1}]
    for step in range(161):
        for phase in range(3):
            for combo in combos:
                yield "cancel_window", dict(parity=1, header=-3, firing="one", fire_time=round(5 + step * 0.25, 3),
                                            start_ring=round(phase * 3.37, 3), fall_offset=2.0, **combo)

    # ring_rst_n falling inside a running core reset
    combos = [{}, {"request_delay": CROSSING, "pin_delay_core": PIN_SKEW},
              {"clearing_delay": CROSSING, "pin_delay_ring": PIN_SKEW, "late": "core_clearing",
               "late_change": 1}]
    for core_low in (20, 100, 300):
        for step in range(core_low // 2 + 23):
            for access in ("apply", "write"):
                for combo in combos:
                    offset = round(-core_low - 40 + 2 * step + 0.61, 2)
                    yield "ring_in_core", dict(parity=1, core_low=core_low, core_offset=offset, access=access,
                                               firing="every", fire_time=-12, start_ring=6.1, **combo)

    # test mode, rst_n against the ring reset and the cancel window
    combos = [{}, {"late": "core_request", "late_change": 1}, {"late": "core_clearing", "late_change": 1},
              {"late": "core_pin", "late_change": 2}, {"late": "ring_ack", "late_change": 1}]
    for step in range(100):
        for access in ("apply", "write", "read"):
            for combo in combos:
                offset = round((-30 + step * 0.4) * 10, 2)
                yield "test_rst_n", dict(test_mode=1, parity=1, core_offset=offset, access=access, firing="every",
                                         fire_time=-12, **combo)
    combos = [{}, {"late": "core_clearing", "late_change": 1}, {"late": "core_request", "late_change": 1}]
    for step in range(120):
        for combo in combos:
            yield "test_window", dict(test_mode=1, parity=1, header=-3, firing="one", fire_time=float(step),
                                      fall_offset=2.0, **combo)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", help="case list, one line of plusargs a case")
    parser.add_argument("--every", type=int, default=1, metavar="N",
                        help="every Nth case alone, each under its number in the whole list")
    args = parser.parse_args()

    lines = []
    for number, (family, case) in enumerate(list(random_cases(SEED)) + list(grid_cases()), 1):
        if number % args.every:
            continue
        words = ["+case=%d" % number, "+family=%s" % family]
        words += ["+%s=%s" % (name, value) for name, value in case.items()]
        lines.append(" ".join(words))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("%d handshake cases in %s" % (len(lines), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
