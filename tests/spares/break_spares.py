# Spare plan breaker
import sys

import odb

source, target = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

# Untie one input of one spare
# OpenDB refuses to reconnect a pin of a dont_touch cell or net, so the marks
# are cleared first.
untied = block.findInst("spare_lane0_nand2_0")
removed = block.findInst("spare_output_inv_0")
if untied is None or removed is None:
    print("break_spares: FAIL, no spare_lane0_nand2_0 or spare_output_inv_0 in " + source)
    sys.exit(1)
untied.setDoNotTouch(False)
untied.findITerm("A").getNet().setDoNotTouch(False)
untied.findITerm("A").disconnect()
print("break_spares: untied spare_lane0_nand2_0/A")

# Remove one spare
removed.setDoNotTouch(False)
for iterm in removed.getITerms():
    if iterm.getNet() is not None:
        iterm.getNet().setDoNotTouch(False)
odb.dbInst.destroy(removed)
print("break_spares: removed spare_output_inv_0")

# Leave one spare tie high without its load
high = block.findInst("spare_lane0_tiehi_0")
if high is None or high.findITerm("L_HI").getNet() is None:
    print("break_spares: FAIL, no spare_lane0_tiehi_0 with a net in " + source)
    sys.exit(1)
high.setDoNotTouch(False)
high.findITerm("L_HI").getNet().setDoNotTouch(False)
high.findITerm("L_HI").disconnect()
print("break_spares: cut spare_lane0_tiehi_0 from its load")

odb.write_db(database, target)
print(f"break_spares: wrote {target}")
