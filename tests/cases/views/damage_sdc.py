#!/usr/bin/env python3
"""Damaged copy of a hand-off constraints file."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()


def damage(pattern, replacement, what):
    global text
    text, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"damage_sdc: no {what} in {source}")
    print(f"damage_sdc: {what}")


# Drop the hold exception of the resets
damage(r"^set_false_path -hold -from \[get_ports \{core_rst_n ring_rst_n\}\]\n", "", "reset hold exception dropped")

# Take the reason off the crossing bounds
damage(r"^# Bound the crossings[^\n]*\n", "", "reason of the crossing bounds removed")

# Move the bin stream's late budget by 3 ps
damage(r"^(set_input_delay -clock core_clk -max )([0-9.]+)( \[get_ports \{s_bin_tdata)",
       lambda match: f"{match.group(1)}{float(match.group(2)) + 3:.3f}{match.group(3)}", "bin stream budget moved by 3 ps")

# Load a port that the block does not have
damage(r"^(set_load 5 \[all_outputs\]\n)", r"\1set_load 5 [get_ports m_res_tkeep]\n", "load on a missing port")

# Bring the port budget script back
damage(r"^(# Core clock\n)", r"source /opt/signoff/sdc.tcl\n\n\1", "port budget script sourced")

open(target, "w").write(text)
