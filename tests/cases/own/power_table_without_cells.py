import fnmatch
import sys

if len(sys.argv) != 4:
    sys.exit("usage: power_table_without_cells.py IN.tsv OUT.tsv CELLS")

# Rows of the power table whose cell matches CELLS are left out of the copy
source, out, pattern = sys.argv[1:]

kept = []
removed = 0
with open(source) as lines:
    kept.append(lines.readline())
    for line in lines:
        fields = line.split("\t")
        if len(fields) > 1 and fnmatch.fnmatchcase(fields[1], pattern):
            removed += 1
        else:
            kept.append(line)
if removed == 0:
    sys.exit(f"no row of {source} has a cell matching {pattern}")
with open(out, "w") as file:
    file.writelines(kept)
print(f"{removed} rows of {pattern} removed, {len(kept) - 1} kept")
