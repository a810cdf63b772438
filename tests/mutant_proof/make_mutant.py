#!/usr/bin/env python3
# Minimum target mutant of the core register access
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Rename the module
header = "// Core register access\nmodule bcid_core_regs #("
if header not in text:
    sys.exit(f"make_mutant: module header not found in {source}")
text = text.replace(header, "// Core register access, deliberate mutant for the equivalence proof only\n"
                    "module bcid_core_regs_mutant #(")

# Take the minimum target out of the target block
load = "      minimum_target_q <= minimum_hit & ~access_write;\n"
block = "  // Register the target\n  always @(posedge clk) begin\n    if (access_valid) begin\n"
if text.count(load) != 1 or text.count(block) != 1:
    sys.exit(f"make_mutant: target block or minimum target load not found in {source}")
text = text.replace(load, "")

# Load it under the inverted enable, as the sign-off mutant check draws it
start = text.index(block)
end = text.index("\n  end\n", text.index("    end\n", start)) + len("\n  end\n")
mutant = ("\n  // Register the minimum target with the enable inverted\n"
          "  always @(posedge clk) begin\n    if (~access_valid) begin\n"
          + load + "    end\n  end\n")
text = text[:end] + mutant + text[end:]
open(target, "w").write(text)
print(f"make_mutant: wrote {target}")
