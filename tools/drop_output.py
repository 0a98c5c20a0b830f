import re
import sys

source, port, target = sys.argv[1:4]
text = open(source).read()

# MODULE HEADER
header_end = text.index(";") + 1
header = text[:header_end]
header, count = re.subn(r",\s*\b%s\b(?=\s*[,)])|\b%s\b\s*,\s*" % (port, port), "", header, count=1)
if count != 1:
    sys.exit("%s: no port %s in the module header" % (source, port))

# DECLARATION
body, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+\\?%s\b" % port, r"wire\1 %s" % port, text[header_end:], count=1)
if count != 1:
    sys.exit("%s: no output declaration of %s" % (source, port))

open(target, "w").write(header + body)
