"""Tie one pin of every instance of a cell low in a flat netlist."""
import re
import sys

path, cell, pin = sys.argv[1:4]
text = open(path).read()
cell_pattern = re.escape(cell).replace(r"\*", r"\S*")
pattern = re.compile(r"(^\s*" + cell_pattern + r"\s[^;]*?\." + re.escape(pin) + r"\()([^()]*)(\))", re.M | re.S)
text, count = pattern.subn(lambda match: match.group(1) + "1'b0" + match.group(3), text)
open(path, "w").write(text)
print(count)
