#!/usr/bin/env python3
import re
import sys

# A netlist with two of its tie cells merged into one, so that one tie net drives two pins: the bad
# input on which the synthesis report must fail.
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
ties = list(re.finditer(r"\n  sg13g2_tielo (_\d+_) \(\n    \.L_LO\((_\d+_)\)\n  \);", text))
if len(ties) < 2:
    sys.exit(f"{source}: fewer than two tielo cells with plain net names")
kept, dropped = ties[0].group(2), ties[1].group(2)
text = text[:ties[1].start()] + text[ties[1].end():]
text = re.sub(rf"\b{dropped}\b", kept, text)
text = re.sub(rf"\n  wire {kept};", "", text, count=1)
open(target, "w").write(text)
print(f"tie net {dropped} merged into {kept}")
