# ------------------------------------------------------------------
# eq_netlist.py: netlist copy without the scan outputs
# ------------------------------------------------------------------

import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()

# Top module header and its declarations
header_end = text.index(");") + 2
header = text[:header_end]
body = text[header_end:]
for port in ports:
    header, count = re.subn(r",\s*\b%s\b(?=\s*[,)])" % port, "", header)
    if count != 1:
        sys.exit("port %s is not in the header" % port)
    body, count = re.subn(r"\boutput(\s+\[[^\]]+\])?\s+%s;" % port, r"wire\1 %s;" % port, body, count=1)
    if count != 1:
        sys.exit("port %s has no output declaration" % port)

open(target, "w").write(header + body)
