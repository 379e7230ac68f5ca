#!/usr/bin/env python3
import re
import sys

SWAPS = {"sg13g2_nand2_1": "sg13g2_nor2_1", "sg13g2_nor2_1": "sg13g2_nand2_1",
         "sg13g2_and2_1": "sg13g2_or2_1", "sg13g2_or2_1": "sg13g2_and2_1",
         "sg13g2_and3_1": "sg13g2_or3_1", "sg13g2_or3_1": "sg13g2_and3_1"}

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
cell = re.compile(r"^  (sg13g2_(?:nand2|nor2|and2|or2|and3|or3)_1) (\S+) \((.*?)\);", re.M | re.S)
for match in cell.finditer(text):
    if "u_core.u_cnt_ctrl.queue_count" in match.group(3):
        changed = SWAPS[match.group(1)] + text[match.start(1) + len(match.group(1)):match.end()]
        open(target, "w").write(text[:match.start(1)] + changed + text[match.end():])
        print("changed %s from %s to %s" % (match.group(2), match.group(1), SWAPS[match.group(1)]))
        break
else:
    sys.exit("no simple gate reads the counter queue's count")
