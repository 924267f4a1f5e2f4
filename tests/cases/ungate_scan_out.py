# Writes a copy of a top netlist in which every AND2 gate fed by the scan
# enable takes test_mode instead, so that the scan_out gates lose their
# enable and the chain trace must fail.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()


def ungate(match):
    return re.sub(r"\((scan_en\w*)\)", "(test_mode)", match.group(0))


text, count = re.subn(r"AND2\w+ \S+ \([^;]*scan_en[^;]*\);", ungate, text)
if count == 0:
    sys.exit("ungate_scan_out: no AND2 gate on the scan enable in %s" % source)
open(target, "w").write(text)
print("ungate_scan_out: %d gates now take test_mode" % count)
