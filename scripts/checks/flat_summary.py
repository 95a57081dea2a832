#!/usr/bin/env python3

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import verdict  # noqa: E402


def read(path):
    with open(path) as result:
        words = result.read().split()
    if len(words) != 8 or words[2] != "setup" or words[5] != "hold":
        raise ValueError(f"{path}: cannot parse '{' '.join(words)}'")
    return [float(words[i]) for i in (3, 4, 6, 7)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True, help="folder of CORNER_MODE_VIEW.txt files")
    parser.add_argument("--modes", required=True, nargs="+")
    parser.add_argument("--corners", required=True, nargs="+")
    parser.add_argument("--judge-top", nargs="*", default=[],
                        help="modes in which the top with the partition's views is judged, the flat run only shown")
    args = parser.parse_args()

    misses = []
    print(f"{'mode':<6} {'corner':<6} {'flat setup':>11} {'tns':>9} {'flat hold':>10} {'tns':>9}"
          f" {'top setup':>10} {'top hold':>9}")
    for mode in args.modes:
        for corner in args.corners:
            flat_path = os.path.join(args.results, f"{corner}_{mode}_flat.txt")
            top_path = os.path.join(args.results, f"{corner}_{mode}_top.txt")
            try:
                setup, setup_tns, hold, hold_tns = read(flat_path)
            except (OSError, ValueError) as error:
                misses.append(f"{mode} {corner}: no flat result ({error})")
                continue
            own = "no partition view"
            top = None
            if os.path.exists(top_path):
                try:
                    top = read(top_path)
                    own = f"{top[0]:>10.1f} {top[2]:>9.1f}"
                except ValueError as error:
                    misses.append(str(error))
            print(f"{mode:<6} {corner:<6} {setup:>11.1f} {setup_tns:>9.1f} {hold:>10.1f} {hold_tns:>9.1f} {own}")
            if mode in args.judge_top:
                paths = top_path.replace(".txt", ".log")
                if top is None:
                    misses.append(f"{mode} {corner}: no result with the partition's views")
                    continue
                if top[0] < 0:
                    misses.append(f"{mode} {corner}: top setup slack {top[0]:.1f} ps, paths in {paths}")
                if top[2] < 0:
                    misses.append(f"{mode} {corner}: top hold slack {top[2]:.1f} ps, paths in {paths}")
                continue
            paths = flat_path.replace(".txt", ".log")
            if setup < 0:
                misses.append(f"{mode} {corner}: flat setup slack {setup:.1f} ps, paths in {paths}")
            if hold < 0:
                misses.append(f"{mode} {corner}: flat hold slack {hold:.1f} ps, paths in {paths}")

    verdict("flat timing", misses)


if __name__ == "__main__":
    main()
