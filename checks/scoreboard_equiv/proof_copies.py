#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# proof_copies.py
# Scoreboard copies with their state on ports, for the miter
# ------------------------------------------------------------------------------

# Each copy is the module as written, renamed, with its done bits and its
# one-hot head (a flip-flop vector in revision 5, a decode in revision 6) put
# on two extra output ports. Its own assertions are taken out: they state what
# the lane guarantees, and the proof must hold for any input.

import argparse
import re
import sys


def copy(source, target, name):
    text = open(source).read()
    text, count = re.subn(r"^module\s+fbuf_scoreboard\b", f"module {name}", text, flags=re.M)
    if count != 1:
        sys.exit(f"proof_copies: no module fbuf_scoreboard in {source}")
    ports = ("  output logic [SLOTS_OUT-1:0]    state_done,\n"
             "  output logic [SLOTS_OUT-1:0]    state_onehot,\n")
    text, count = re.subn(r"(\n\s*output\s+logic\s+\[4:0\]\s+advance)", "\n" + ports.rstrip("\n") + r"\1", text, count=1)
    if count != 1:
        sys.exit(f"proof_copies: no advance port in {source}")
    text = text.replace("SLOTS_OUT", "(1 << SLOT_BITS)")
    text, count = re.subn(r"\nendmodule", "\n  assign state_done   = done;\n  assign state_onehot = head_onehot;\nendmodule",
                          text, count=1)
    if count != 1:
        sys.exit(f"proof_copies: no endmodule in {source}")
    text, count = re.subn(r"^\s*assert\s*\(.*\);\s*\n", "", text, flags=re.M)
    if count == 0:
        sys.exit(f"proof_copies: no assertion found in {source}")
    open(target, "w").write(text)


parser = argparse.ArgumentParser()
parser.add_argument("--golden", required=True)
parser.add_argument("--candidate", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--fault", action="store_true",
                    help="drop the third term of each slot's retire in the candidate, which must fail the proof")
options = parser.parse_args()
copy(options.golden, f"{options.out}/golden_scoreboard.sv", "golden_scoreboard")
copy(options.candidate, f"{options.out}/candidate_scoreboard.sv", "candidate_scoreboard")
if options.fault:
    path = f"{options.out}/candidate_scoreboard.sv"
    text = open(path).read()
    term = "| (head_onehot[B2] & done[B2] & done[B1])"
    if text.count(term) != 1:
        sys.exit("proof_copies: the fault's term is not in the candidate once")
    open(path, "w").write(text.replace(term, "| (head_onehot[B2] & done[B2])"))
