import sys

# Empty modules with the port lists of the blocks that the spacing proof cuts out.
stubs = []
for path in sys.argv[2:]:
    text = open(path).read()
    start = text.index("module ")
    end = text.index(");", start) + 2
    stubs.append("(* blackbox *)\n" + text[start:end] + "\nendmodule\n")
open(sys.argv[1], "w").write("\n".join(stubs))
