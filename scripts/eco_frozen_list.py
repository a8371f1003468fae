import sys

# Cells that the ECO stages removed, as TOML strings for the frozen table's exceptions, from the
# stages' cell lists
removed = set()
for path in sys.argv[1:]:
    for line in open(path):
        fields = line.split()
        if fields and fields[0] == "removed":
            removed.add(fields[1].strip("{}").replace("\\", ""))
names = sorted(removed)
for start in range(0, len(names), 8):
    print("    " + ", ".join(f'"{name}"' for name in names[start:start + 8]) + ",")
