#!/usr/bin/env python3
import argparse
import os
import sys

from netlists import CheckError, prepare, simulate

BENCH_FILES = ["checks/activity_top_tb.sv", "rtl/gtl_pkg.sv", "tb/gtl_top_tb.sv"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--from-ns", type=float, required=True)
    parser.add_argument("--length-ns", type=float, required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--sim", required=True)
    arguments = parser.parse_args()

    # The wrapper comes first, so that its time scale holds for the bench.
    dump = os.path.join(arguments.folder, "activity.vcd")
    try:
        files = BENCH_FILES + prepare([arguments.top_netlist, arguments.tile_netlist], arguments.folder)
        if os.path.exists(dump):
            os.remove(dump)
        status, output = simulate(arguments.sim, files, "activity_top_tb", arguments.folder,
                                  ["+test=workload", f"+from_ns={arguments.from_ns}",
                                   f"+length_ns={arguments.length_ns}", f"+dump={dump}"], timeout=7200)
        if status != 0 or "BENCH PASS" not in [line.strip() for line in output.splitlines()]:
            raise CheckError(f"the workload did not pass on the netlists, see {arguments.folder}/sim.log")
        if not os.path.isfile(dump) or os.path.getsize(dump) == 0:
            raise CheckError(f"no dump in {dump}")
        stream = {}
        for line in output.splitlines():
            fields = line.split()
            if len(fields) == 3 and fields[0] == "FIGURE" and fields[1] in ("stream_start_ns", "stream_end_ns"):
                stream[fields[1]] = float(fields[2])
        if len(stream) != 2:
            raise CheckError("the bench gave no stream_start_ns and stream_end_ns, so the window cannot be placed")
        if arguments.from_ns < stream["stream_start_ns"] or \
                arguments.from_ns + arguments.length_ns > stream["stream_end_ns"]:
            raise CheckError(f"the window {arguments.from_ns} ns + {arguments.length_ns} ns is outside the stress "
                             f"stream ({stream['stream_start_ns']} to {stream['stream_end_ns']} ns)")
    except CheckError as error:
        print(f"ir-maps: FAIL, {error}")
        return 1
    print(f"activity: {os.path.getsize(dump) / 1e6:.0f} MB dump of {arguments.length_ns} ns from {arguments.from_ns} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
