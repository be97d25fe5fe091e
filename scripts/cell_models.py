# Writes Verilog models of the library's cells in every threshold flavour, for the project's own
# gate-level simulations. The platform ships regular-threshold models only, whose files repeat
# their primitives, so each primitive is kept once and each module copied under the other names.
import glob
import os
import re
import sys

flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
out = sys.argv[1]

primitives = {}
modules = {}
for path in sorted(glob.glob(f"{flow}/platforms/asap7/verilog/stdcell/*.v")):
    text = open(path).read()
    for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
        primitives.setdefault(match[1], match[0])
    for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b\s*(?:\(([^)]*)\))?.*?^endmodule", text, re.M | re.S):
        # Timing checks and path delays are of no use without delays, and Icarus refuses some. The
        # checks also drove each input's delayed copy, which the function reads, so those become wires.
        body = re.sub(r"\bspecify\b.*?\bendspecify\b", "", match[0], flags=re.S)
        ports = [port.strip() for port in (match[2] or "").split(",")]
        copies = "".join(f"\tassign delayed_{port} = {port};\n" for port in ports if re.search(rf"\bdelayed_{port}\b", body))
        modules.setdefault(match[1], re.sub(r"^endmodule", copies + "endmodule", body, flags=re.M))

if not modules:
    sys.exit(f"no cell models found under {flow}/platforms/asap7/verilog/stdcell")

with open(out, "w") as models:
    models.write("`timescale 1ps/1ps\n")
    for text in primitives.values():
        models.write(text + "\n\n")
    for name, text in modules.items():
        for flavour in ("R", "L", "SL"):
            models.write(re.sub(rf"\b{name}_ASAP7_75t_R\b", f"{name}_ASAP7_75t_{flavour}", text, count=1) + "\n\n")
print(f"{len(modules)} cells in three flavours, {len(primitives)} primitives")
