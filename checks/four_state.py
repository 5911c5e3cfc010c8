#!/usr/bin/env python3
import argparse
import os
import sys

from netlists import CheckError, kit_instances, prepare, simulate, spare_flops, spare_prefix


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tile-netlist")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--sim", required=True)
    arguments = parser.parse_args()
    name = f"four-state {arguments.level}"

    netlists = [(arguments.netlist, arguments.level)]
    if arguments.level == "top":
        netlists.append((arguments.tile_netlist, "tile"))
    bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), f"four_state_{arguments.level}_tb.sv")
    report = []
    faults = []
    spare_counts = []
    try:
        # SPARE FLOPS
        # Their CLK is tied low, so they hold X after reset. That is allowed
        # only while QN is open and the X reaches no other cell.
        for netlist, level in netlists:
            prefix = spare_prefix(level)
            spares, driving = spare_flops(kit_instances(netlist), prefix)
            spare_counts.append(len(spares))
            report.append(f"{level} netlist {netlist}: {len(spares)} spare flops ({prefix}*), never reset since"
                          f" CLK is tied low, {len(spares) - len(driving)} of them with QN open")
            faults += [f"spare flop {flop} drives {net} from QN, so its unknown state reaches the logic"
                       for flop, net in driving]

        files = prepare([netlist for netlist, level in netlists], arguments.folder) + [bench]
        status, output = simulate(arguments.sim, files, f"four_state_{arguments.level}_tb", arguments.folder)
    except CheckError as error:
        print(f"{name}: FAIL, {error}")
        return 1

    # VERDICT
    for line in output.splitlines():
        if line.startswith(("UNKNOWN", "DATA")):
            print(line)
    verdicts = [line for line in output.splitlines() if "FOUR-STATE " in line]
    report += [line for line in output.splitlines() if line.startswith(("UNKNOWN", "DATA"))] + verdicts
    report += [f"FAULT {fault}" for fault in faults]
    with open(os.path.join(arguments.folder, "four_state.rpt"), "w") as out:
        out.write("\n".join(report) + "\n")
    for line in report[:len(netlists)]:
        print(line)
    for fault in faults:
        print(f"FAULT {fault}")

    if status == 0 and len(verdicts) == 1 and "FOUR-STATE PASS" in verdicts[0] and not faults:
        if not sum(spare_counts):
            spares = "no spare flops in the netlist"
        elif arguments.level == "tile":
            spares = f"{spare_counts[0]} spare flops left unknown with QN open"
        else:
            spares = f"{spare_counts[0]} spare flops at the top and {spare_counts[1]} in the tile left unknown with QN open"
        print(f"{name}: PASS, {verdicts[0].split('FOUR-STATE PASS ')[1]}, {spares}")
        return 0
    if faults:
        print(f"{name}: FAIL, spare flops drive the logic ({len(faults)}), see {arguments.folder}/four_state.rpt")
    elif verdicts:
        print(f"{name}: FAIL, {verdicts[-1].split('FOUR-STATE FAIL ')[-1]}")
    else:
        print(f"{name}: FAIL, the simulator exited with {status} and no verdict, see {arguments.folder}/sim.log")
    return 1


if __name__ == "__main__":
    sys.exit(main())
