# Spare plan breaker
import sys

import odb

source, target = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

# Cut one pin of a spare from its net
# OpenDB refuses to reconnect a pin of a dont_touch cell or net, so the marks
# are cleared first.
def cut(inst, pin):
    iterm = inst.findITerm(pin)
    if iterm.getNet() is None:
        print(f"break_spares: FAIL, {inst.getName()}/{pin} has no net in {source}")
        sys.exit(1)
    inst.setDoNotTouch(False)
    iterm.getNet().setDoNotTouch(False)
    iterm.disconnect()


untied = block.findInst("spare_lane0_nand2_0")
removed = block.findInst("spare_output_inv_0")
high = block.findInst("spare_lane0_tiehi_0")
if untied is None or removed is None or high is None:
    print("break_spares: FAIL, no spare_lane0_nand2_0, spare_output_inv_0 or spare_lane0_tiehi_0 in " + source)
    sys.exit(1)

# Untie one input of one spare
cut(untied, "A")
print("break_spares: untied spare_lane0_nand2_0/A")

# Remove one spare
removed.setDoNotTouch(False)
for iterm in removed.getITerms():
    if iterm.getNet() is not None:
        iterm.getNet().setDoNotTouch(False)
odb.dbInst.destroy(removed)
print("break_spares: removed spare_output_inv_0")

# Leave one spare tie high without its load
cut(high, "L_HI")
print("break_spares: cut spare_lane0_tiehi_0 from its load")

odb.write_db(database, target)
print(f"break_spares: wrote {target}")
