# ------------------------------------------------------------------------------
# scale_spef.py   Corner copy of a SPEF file with scaled capacitance
# ------------------------------------------------------------------------------

import sys

source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])

# Ground and coupling capacitances end each line of a *CAP section, and each
# net's total ends its *D_NET line. Resistances are left as extracted.
with open(source) as lines, open(target, "w") as out:
    in_cap = False
    for line in lines:
        if line.startswith("*D_NET"):
            fields = line.split()
            fields[-1] = "%.6g" % (float(fields[-1]) * factor)
            line = " ".join(fields) + "\n"
        elif line.startswith("*CAP"):
            in_cap = True
        elif line.startswith("*"):
            in_cap = False
        elif in_cap and line.strip():
            fields = line.split()
            fields[-1] = "%.6g" % (float(fields[-1]) * factor)
            line = " ".join(fields) + "\n"
        out.write(line)
