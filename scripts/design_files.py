"""Print the RTL file list of a design description (design.json or designs/NAME.json)."""

import json
import sys

with open(sys.argv[1]) as handle:
    print(" ".join(json.load(handle)["files"]))
