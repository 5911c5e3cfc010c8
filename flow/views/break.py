import re
import sys


def drop_setup_arc(text):
    at = text.index("timing_type : setup_rising")
    start = text.rindex("timing() {", 0, at)
    depth = 0
    for end in range(start, len(text)):
        if text[end] == "{":
            depth += 1
        elif text[end] == "}":
            depth -= 1
            if depth == 0:
                break
    pin = re.findall(r'pin\("([^"]+)"\)', text[:start])[-1]
    print(f"dropped the first setup arc, of pin {pin}")
    return text[:start] + text[end + 1:]


def shift_input_delay(text):
    match = re.search(r"^set_input_delay (\S+) (.*-max .*)$", text, re.M)
    value = float(match.group(1)) + 50.0
    print(f"moved one input delay by 50 ps: {match.group(0)[:120]}")
    return text[:match.start()] + f"set_input_delay {value:.6f} {match.group(2)}" + text[match.end():]


def drop_pin(text):
    match = re.search(r"^  PIN (\S+)\n    DIRECTION (?:INPUT|OUTPUT) ;.*?^  END \1\n", text, re.M | re.S)
    print(f"dropped pin {match.group(1)}")
    return text[:match.start()] + text[match.end():]


FAULTS = {"lib": drop_setup_arc, "sdc": shift_input_delay, "lef": drop_pin}

kind, source, target = sys.argv[1:4]
with open(source) as handle:
    text = handle.read()
with open(target, "w") as handle:
    handle.write(FAULTS[kind](text))
