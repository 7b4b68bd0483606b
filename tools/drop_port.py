import re
import sys

port, source, target = sys.argv[1:4]
text = open(source).read()
header, body = text.split(";", 1)
names = [name.strip() for name in header[header.index("(") + 1:header.rindex(")")].split(",")]
if port not in names:
    sys.exit(f"{source}: no port {port}")
header = header[:header.index("(") + 1] + ",\n    ".join(name for name in names if name != port) + ")"
body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^]]*\]\s*)?){port}\s*;", rf"\1wire\2{port};", body, count=1, flags=re.M)
if not count:
    sys.exit(f"{source}: no output declaration of {port}")
open(target, "w").write(header + ";" + body)
