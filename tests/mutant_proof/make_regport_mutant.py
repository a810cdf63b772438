#!/usr/bin/env python3
# Register port mutants
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--mutant", choices=["accept", "start"], default="accept")
args = parser.parse_args()
source, target = args.source, args.target
text = open(source).read()


def replace_once(text, old, new, what):
    count = text.count(old)
    if count != 1:
        sys.exit(f"make_regport_mutant: {what} found {count} times in {source}, expected once")
    return text.replace(old, new)


# Rename the module
header = "// Register port and clock crossing\nmodule bcid_regport ("
renamed = "// Register port, deliberate mutant for the equivalence proof only\nmodule bcid_regport_mutant ("
text = replace_once(text, header, renamed, "module header")

# Mutate the drawn enable, as the sign-off mutant check draws it
if args.mutant == "accept":
    enable = "    if (accept) begin\n      hold_write_q <= write_pin_q;\n"
    mutated = "    if (1'b1) begin\n      hold_write_q <= write_pin_q;\n"
    text = replace_once(text, enable, mutated, "holding register enable")
else:
    enable = "    if (start) begin\n      command_write_q <= hold_write_q;\n"
    mutated = "    if (~start) begin\n      command_write_q <= hold_write_q;\n"
    text = replace_once(text, enable, mutated, "command register enable")

open(target, "w").write(text)
print(f"make_regport_mutant: wrote {target} with the {args.mutant} mutant")
