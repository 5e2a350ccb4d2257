import json
import sys

design_file, copy_dir = sys.argv[1], sys.argv[2]
design = json.load(open(design_file))


def under_copy(path):
    return f"{copy_dir}/{path}"


design["files"] = [under_copy(path) for path in design["files"]]
design["inc"] = [under_copy(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [under_copy(path) for path in bench["files"]]
bench["inc"] = [under_copy(path) for path in bench["inc"]]
bench["data"] = [under_copy(path) for path in bench["data"]]
bench["plusargs"] = [f"{plusargs} +cases={copy_dir}/tests/cases" for plusargs in bench["plusargs"]]
design["model"] = under_copy(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
