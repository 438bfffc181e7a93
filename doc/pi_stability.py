#!/usr/bin/env python3
# ============================================================================
# pi_stability.py
# Stable gain range and settling of the fair-rate loop
# ============================================================================

import argparse
import sys
from fractions import Fraction

import numpy

SHIFT = 8
GAIN_LIMIT = 255
DEPTH_LIMIT = 2**24 - 1
INTEGRAL_LOW = -(2**20)
INTEGRAL_HIGH = 2**20 - 1


def characteristic(kp, ki):
    # Plant D/F = 1 / (z (z - 1)), controller F/e = -((kp + ki) z - kp) / (z - 1)
    gain_p = Fraction(kp, 2**SHIFT)
    gain_i = Fraction(ki, 2**SHIFT)
    return [Fraction(1), Fraction(-2), 1 + gain_p + gain_i, -gain_p]


def jury_stable(kp, ki):
    a3, a2, a1, a0 = characteristic(kp, ki)
    at_plus_one = a3 + a2 + a1 + a0
    at_minus_one = -a3 + a2 - a1 + a0
    if at_plus_one <= 0:
        return False
    if -at_minus_one <= 0:
        return False
    if abs(a0) >= a3:
        return False
    return abs(a0 * a0 - a3 * a3) > abs(a0 * a2 - a3 * a1)


def pole_radius(kp, ki):
    roots = numpy.roots([float(c) for c in characteristic(kp, ki)])
    return max(abs(roots)), roots


def show(label, value):
    print(f"{label:<32}{value}")


def clamp(value, low, high):
    return min(max(value, low), high)


def simulate(kp, ki, dref, fmax, drain, sweeps):
    # Update from reset, arrivals following F one sweep late
    depth = 0
    integral = 0
    rates = [0, 0]
    depths = []
    for sweep in range(sweeps):
        arrivals = rates[-2] if sweep > 0 else 0
        departures = drain if sweep > 0 else 0
        depth = clamp(depth + arrivals - departures, 0, DEPTH_LIMIT)
        error = depth - dref
        proportional = (kp * error) >> SHIFT
        increment = (ki * error) >> SHIFT
        integral = clamp(integral + increment, -proportional, fmax - proportional)
        integral = clamp(integral, INTEGRAL_LOW, INTEGRAL_HIGH)
        rate = clamp(fmax - proportional - integral, 0, fmax)
        rates.append(rate)
        depths.append(depth)
    return depths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kp", type=int, default=0x40)
    parser.add_argument("--ki", type=int, default=0x10)
    parser.add_argument("--dref", type=int, default=0x10000)
    parser.add_argument("--fmax", type=int, default=0x3000)
    parser.add_argument("--drain", type=int, default=None)
    parser.add_argument("--sweeps", type=int, default=1000)
    parser.add_argument("--band", type=float, default=2.0)
    args = parser.parse_args()
    drain = args.fmax // 2 if args.drain is None else args.drain
    failures = []

    # Jury test against the roots, every register pair
    stable = {}
    for kp in range(GAIN_LIMIT + 1):
        for ki in range(GAIN_LIMIT + 1):
            stable[kp, ki] = jury_stable(kp, ki)
            radius, _ = pole_radius(kp, ki)
            if abs(radius - 1.0) < 1e-9:
                continue
            if stable[kp, ki] != (radius < 1.0):
                failures.append(f"Jury test and roots disagree at Kp={kp} Ki={ki}")
    closed_form = {
        (kp, ki): ki > 0 and 2**SHIFT * ki < kp * (2**SHIFT - kp)
        for kp in range(GAIN_LIMIT + 1)
        for ki in range(GAIN_LIMIT + 1)
    }
    if closed_form != stable:
        failures.append("closed form 256*Ki < Kp*(256-Kp) disagrees with the Jury test")

    show("stable register pairs", f"{sum(stable.values())} of {(GAIN_LIMIT + 1) ** 2}")
    print()
    show("Kp", "largest stable Ki")
    for kp in (1, 2, 8, 16, 32, 64, 96, 128, 160, 192, 224, 254, 255):
        largest = max((ki for ki in range(GAIN_LIMIT + 1) if stable[kp, ki]), default=None)
        show(kp, 'none' if largest is None else largest)
    print()

    # Margins of the chosen pair
    kp_range = [kp for kp in range(GAIN_LIMIT + 1) if stable[kp, args.ki]]
    ki_range = [ki for ki in range(GAIN_LIMIT + 1) if stable[args.kp, ki]]
    show("gains", f"Kp={args.kp} Ki={args.ki}")
    if kp_range:
        show("stable Kp at this Ki", f"{kp_range[0]} to {kp_range[-1]}")
    if ki_range:
        show("stable Ki at this Kp", f"{ki_range[0]} to {ki_range[-1]}")
    if not stable[args.kp, args.ki]:
        failures.append(f"Kp={args.kp} Ki={args.ki} is outside the stable range")

    # Linear settling from the slowest pole
    radius, roots = pole_radius(args.kp, args.ki)
    show("poles", ", ".join(f"{r:.4f}" for r in roots))
    show("largest pole radius", f"{radius:.4f}")
    if 0.0 < radius < 1.0:
        estimate = numpy.log(args.band / 100.0) / numpy.log(radius)
        show(f"linear settling to {args.band:g}%", f"{estimate:.1f} sweeps")

    # Integer model from reset
    depths = simulate(args.kp, args.ki, args.dref, args.fmax, drain, args.sweeps)
    band = args.dref * args.band / 100.0
    outside = [n for n, depth in enumerate(depths) if abs(depth - args.dref) > band]
    peak = max(depths)
    show("integer model", f"Dref={args.dref} Fmax={args.fmax} drain={drain} bytes a sweep")
    show("peak depth", f"{peak} ({100.0 * (peak - args.dref) / args.dref:.1f}% over Dref)")
    show("final depth", depths[-1])
    if outside and outside[-1] >= args.sweeps - args.sweeps // 10:
        failures.append(f"depth still outside {args.band:g}% of Dref after {args.sweeps} sweeps")
    else:
        settled = outside[-1] + 1 if outside else 0
        show(f"settled within {args.band:g}% from sweep", settled)

    for failure in failures:
        print("FAIL " + failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
