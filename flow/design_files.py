"""Print the RTL file list of design.json, or every file under rtl/ before it exists."""
import glob
import json
import pathlib
import sys

design = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "design.json")
if design.is_file():
    files = json.loads(design.read_text())["files"]
else:
    files = sorted(glob.glob("rtl/*.sv"))
print(" ".join(files))
