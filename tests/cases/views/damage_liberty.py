#!/usr/bin/env python3
"""Damaged copy of a timing view."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()


def pin_group(name):
    start = text.find(f'pin("{name}") {{')
    if start < 0:
        sys.exit(f"damage_liberty: no pin {name} in {source}")
    depth = 0
    for end in range(start, len(text)):
        if text[end] == "{":
            depth += 1
        elif text[end] == "}":
            depth -= 1
            if depth == 0:
                return start, end + 1
    sys.exit(f"damage_liberty: pin {name} never ends")


def shift_values(group, pattern, shift):
    def shifted(match):
        numbers = re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", lambda number: f"{float(number.group(0)) + shift:.2f}", match.group(2))
        return match.group(1) + numbers + ")"
    result, count = re.subn(pattern, shifted, group, flags=re.S)
    if not count:
        sys.exit(f"damage_liberty: no table matches {pattern}")
    return result


# Make the setup of the bin stream's valid 20 ps longer
start, end = pin_group("s_bin_tvalid")
group = shift_values(text[start:end], r"(timing_type : setup_rising;\s*rise_constraint\(\w+\) \{\s*values\()([^)]*)\)", 20.0)
text = text[:start] + group + text[end:]
print("damage_liberty: setup of s_bin_tvalid 20 ps longer")

# Make the last result beat's clock to output 20 ps later
start, end = pin_group("m_res_tlast")
group = shift_values(text[start:end], r"(cell_rise\(\w+\) \{\s*values\()([^)]*)\)", 20.0)
text = text[:start] + group + text[end:]
print("damage_liberty: rising clock to output of m_res_tlast 20 ps later")

open(target, "w").write(text)
