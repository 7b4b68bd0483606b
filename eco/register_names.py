import re
import sys

# The equivalence checker pairs registers by name before it looks at
# behaviour, and under spare names it relates neither new B1 register. Each
# spare flop that holds one takes the name that synthesis gives the register,
# in the copy of the netlist that the check reads.
register_file, synth_path, source, target = sys.argv[1:5]
pairs = [line.split() for line in open(register_file) if len(line.split()) == 2]
if not pairs:
    sys.exit(f"{register_file}: no register")

synth = open(synth_path).read()
text = open(source).read()
for spare, register in pairs:
    names = sorted(set(re.findall(r"\\(" + re.escape(register) + r"\$\S*)\s", synth)))
    if len(names) != 1:
        sys.exit(f"{synth_path}: {len(names)} cells of {register}, 1 expected")
    text, count = re.subn(r"(\s)" + re.escape(spare) + r"(\s+\()", lambda m: f"{m.group(1)}\\{names[0]} {m.group(2)}", text)
    if count != 1:
        sys.exit(f"{source}: {count} instances {spare}, 1 expected")
    print(f"{spare} -> {names[0]}")
open(target, "w").write(text)
