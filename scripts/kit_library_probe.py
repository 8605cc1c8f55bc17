# Report whether the kit's PyCell library loaded in this KLayout run; run with klayout -n sg13g2 -zz -r
import sys

import pya

if pya.Library.library_by_name("SG13_dev") is None:
    print("kit library: missing", flush=True)
    sys.exit(1)
print("kit library: loaded", flush=True)
