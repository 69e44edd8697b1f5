import klayout.db as db

# Via cells take their names from the via's rule and size, so the top and the
# partition can each hold a different cell of the same name, and the merge
# then draws both shapes in every copy. The partition's own cells are given
# its prefix before the merge.
layout = db.Layout()
layout.read(input)
renamed = 0
for cell in layout.each_cell():
    if cell.name.upper().startswith("VIA"):
        cell.name = "fxm_partition_" + cell.name
        renamed += 1
if not renamed:
    raise SystemExit(f"no via cell found in {input}")
layout.write(output)
print(f"Partition GDS: {renamed} via cells renamed")
