#!/usr/bin/env python3
# Write the registered form of ECO 2's stripe window beside the decoded form
#
# Reads the input stage of the eco2 revision (eco/eco1.patch and eco/eco2.patch
# applied), whose window level stripe_open is decoded from the registers that
# hold this cycle's state, and writes a copy, module cfm_input_both, that keeps
# that level and adds an output stripe_open_registered: the registered decode
# of the next state, the form that ECO 2 had before the window was decoded
# (Blonde-CFM specification, section ECO 2, stall flag). Both levels then come
# from one set of state registers. Stops with an error unless the decoded
# assignment and the port stand exactly once.

import re
import sys

DECODED = "  assign stripe_open = column_slot & ((count == 2'd0) ? (column != '0) : ~at_last);\n"

PORT = "  output logic stripe_open\n"

REGISTERED = """  logic open_next;

  always_comb begin
    open_next = 1'b0;
    if (mode_next == MODE_STRIPE && !padding_next) begin
      open_next = (count_next == 2'd0) ? (column_next != '0) : ~at_last_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stripe_open_registered <= 1'b0;
    end else begin
      stripe_open_registered <= open_next;
    end
  end
"""

if len(sys.argv) != 3:
    sys.exit("usage: registered_window.py PATCHED_CFM_INPUT OUTPUT")
source, output = sys.argv[1], sys.argv[2]
text = open(source).read()
if text.count(DECODED) != 1:
    sys.exit(f"registered_window: the decoded window assignment stands {text.count(DECODED)} times in {source}, not once")
if text.count(PORT) != 1:
    sys.exit(f"registered_window: the port stripe_open stands {text.count(PORT)} times in {source}, not once")
if len(re.findall(r"^module cfm_input\b", text, re.M)) != 1:
    sys.exit(f"registered_window: no single module cfm_input in {source}")
text = text.replace(DECODED, DECODED + "\n" + REGISTERED)
text = text.replace(PORT, "  output logic stripe_open,\n  output logic stripe_open_registered\n")
text = re.sub(r"^module cfm_input\b", "module cfm_input_both", text, flags=re.M)
with open(output, "w") as handle:
    handle.write(f"// Written by tests/formal/registered_window.py from {source}\n")
    handle.write(text)
print(f"registered_window: wrote {output}")
