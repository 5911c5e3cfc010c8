#!/usr/bin/env python3
import argparse
import os
import sys

from netlists import CheckError, prepare, simulate


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tile-netlist")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--sim", required=True)
    arguments = parser.parse_args()
    name = f"four-state {arguments.level}"

    netlists = [arguments.netlist]
    if arguments.level == "top":
        netlists.append(arguments.tile_netlist)
    bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), f"four_state_{arguments.level}_tb.sv")
    try:
        files = prepare(netlists, arguments.folder) + [bench]
        status, output = simulate(arguments.sim, files, f"four_state_{arguments.level}_tb", arguments.folder)
    except CheckError as error:
        print(f"{name}: FAIL, {error}")
        return 1

    for line in output.splitlines():
        if line.startswith(("UNKNOWN", "DATA")):
            print(line)
    verdicts = [line for line in output.splitlines() if "FOUR-STATE " in line]
    if status == 0 and len(verdicts) == 1 and "FOUR-STATE PASS" in verdicts[0]:
        print(f"{name}: PASS, {verdicts[0].split('FOUR-STATE PASS ')[1]}")
        return 0
    if verdicts:
        print(f"{name}: FAIL, {verdicts[-1].split('FOUR-STATE FAIL ')[-1]}")
    else:
        print(f"{name}: FAIL, the simulator exited with {status} and no verdict, see {arguments.folder}/sim.log")
    return 1


if __name__ == "__main__":
    sys.exit(main())
