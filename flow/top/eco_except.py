"""Writes the sign-off exceptions of the top's ECO from the cells that it removed."""
import argparse
from pathlib import Path

REASON = (
    "the ECO removes the old cones of the registers whose next state changed in release 1.1 "
    "(the final-OR, the top read mux, the AXI decode) with the repair buffers on them, "
    "once the new cones drive those registers"
)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("removed", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()
    names = sorted(line.strip() for line in arguments.removed.read_text().splitlines() if line.strip())
    if not names:
        raise SystemExit(f"{arguments.removed} lists no removed cell")
    lines = [
        "# Written by flow/top/eco_except.py from the ECO's list of removed cells; do not edit.",
        "[frozen]",
        f'reason = "{REASON}"',
        "except = [",
    ]
    lines += [f'    "{name}",' for name in names]
    lines.append("]")
    arguments.out.write_text("\n".join(lines) + "\n")
    print(f"wrote {arguments.out}: {len(names)} removed cells")


if __name__ == "__main__":
    main()
