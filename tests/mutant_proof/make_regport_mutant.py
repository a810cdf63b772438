#!/usr/bin/env python3
# Holding register mutant of the register port
import sys

source, target = sys.argv[1], sys.argv[2]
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

# Stick the holding register enable at 1, as the sign-off mutant check draws it
enable = "    if (accept) begin\n      hold_write_q <= write_pin_q;\n"
stuck = "    if (1'b1) begin\n      hold_write_q <= write_pin_q;\n"
text = replace_once(text, enable, stuck, "holding register enable")

open(target, "w").write(text)
print(f"make_regport_mutant: wrote {target}")
