import json
import pathlib
import sys

level = sys.argv[1]
design = pathlib.Path("designs") / f"{level}.json"
folders = {"store_slice": ["rtl/lib", "rtl/slice"]}.get(level, ["rtl"])
if design.exists():
    files = json.loads(design.read_text())["files"]
else:
    files = sorted(str(path) for folder in folders for path in pathlib.Path(folder).rglob("*")
                   if path.suffix in (".sv", ".v"))
print("\n".join(files))
