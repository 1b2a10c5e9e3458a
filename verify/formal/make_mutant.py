#!/usr/bin/env python3
# Block merge with compare_valid set in reset

import sys

args = [arg for arg in sys.argv[1:] if not arg.startswith("--")]
source, copy = args
text = open(source).read()
reset = "    if (rst) begin\n      compare_valid <= 1'b0;\n"
if text.count(reset) != 1 or text.count("module block_merge (") != 1:
    sys.exit("mutant: block_merge.sv no longer has the expected reset of compare_valid")
text = text.replace(reset, reset.replace("1'b0", "1'b1"))
text = text.replace("module block_merge (", "module block_merge_mutant (")

# Give the extra valid a count as well, so that it reaches the ring as a group
if "--with-count" in sys.argv:
    count = "      compare_count <= 4'd0;\n"
    if text.count(count) != 1:
        sys.exit("mutant: block_merge.sv no longer has the expected reset of compare_count")
    text = text.replace(count, count.replace("4'd0", "4'd1"))
open(copy, "w").write(text)
print(f"mutant: compare_valid resets to 1{' and compare_count to 1' if '--with-count' in sys.argv else ''} in block_merge_mutant")
