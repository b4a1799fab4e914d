#!/usr/bin/env python3
import argparse
import math
import sys

import numpy


def distances(samples, sites):
    return numpy.hypot(samples[:, None, 0] - sites[None, :, 0], samples[:, None, 1] - sites[None, :, 1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pitch", type=float, required=True)
    parser.add_argument("--step", type=float, required=True)
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--wanted", type=int, required=True)
    parser.add_argument("--origin", type=float, nargs=2, required=True)
    arguments = parser.parse_args()

    samples = numpy.loadtxt(sys.stdin, ndmin=2)
    if not len(samples):
        sys.exit("spare sites: no free sample of the standard-cell area")

    # a staggered lattice from the core's corner, each point moved to the
    # free sample nearest to it and dropped where none lies within a step
    pitch = arguments.pitch
    rise = pitch * math.sqrt(3.0) / 2.0
    x0, y0 = arguments.origin
    top = samples[:, 1].max()
    right = samples[:, 0].max()
    sites = []
    row = 0
    while y0 + rise / 2.0 + row * rise <= top + rise:
        y = y0 + rise / 2.0 + row * rise
        x = x0 + (pitch / 2.0 if row % 2 else pitch / 4.0)
        while x <= right + pitch:
            gap = numpy.hypot(samples[:, 0] - x, samples[:, 1] - y)
            if gap.min() <= arguments.step:
                sites.append(samples[gap.argmin()])
            x += pitch
        row += 1
    sites = numpy.array(sites).reshape(-1, 2)
    lattice = len(sites)

    # edges and narrow regions that the lattice serves poorly: a site at the
    # sample farthest from any site, among those with fewer than the wanted
    # number of sites within reach
    while True:
        if len(sites):
            gaps = distances(samples, sites)
            within = (gaps <= arguments.reach).sum(axis=1)
            distance = gaps.min(axis=1)
        else:
            within = numpy.zeros(len(samples), dtype=int)
            distance = numpy.full(len(samples), numpy.inf)
        short = within < arguments.wanted
        if not short.any():
            break
        candidates = numpy.where(short)[0]
        sites = numpy.vstack([sites, samples[candidates[distance[candidates].argmax()]]])

    order = numpy.lexsort((sites[:, 0], sites[:, 1]))
    for x, y in sites[order]:
        print(f"site {x:.2f} {y:.2f}")
    print(f"stats {len(sites)} {lattice} {distance.max():.1f} {within.min()} {numpy.median(within):.0f}")


if __name__ == "__main__":
    main()
