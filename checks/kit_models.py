import os
import re
import subprocess
from pathlib import Path

LIBRARY_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
GROUPS = (("AO", "211120", ".lib.gz"), ("INVBUF", "220122", ".lib.gz"), ("OA", "211120", ".lib.gz"),
          ("SIMPLE", "211120", ".lib.gz"), ("SEQ", "220123", ".lib"))
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
KIT_CELL = re.compile(r"\b([A-Za-z0-9]+_ASAP7_75t_(?:R|L|SL))\b")
MODULE = re.compile(r"^module\s+(\S+?)\s*\(.*?^endmodule\s*$", re.S | re.M)

# Yosys reads no statetable, so the clock gates get a model of their own
CLOCK_GATE = """module {name}(CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""

# Taps, fillers and decaps have supply pins only
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def kit_cells(paths):
    names = set()
    for path in paths:
        names.update(KIT_CELL.findall(Path(path).read_text(errors="replace")))
    return names


def write_models(cells, out_path, log_path):
    """Writes a Verilog model of each kit cell in cells, from the typical Liberty of its Vt."""
    vts = sorted({name.rsplit("_", 1)[1] for name in cells})
    libraries = []
    for vt in vts:
        for group, date, suffix in GROUPS:
            libraries.append(LIBRARY_DIR / f"asap7sc7p5t_{group}_{VT_NAMES[vt]}_TT_nldm_{date}{suffix}")
    every_model = Path(out_path).with_suffix(".all.v")
    script = "".join(f"read_liberty -ignore_miss_func -ignore_miss_data_latch {library}; " for library in libraries)
    script += f"write_verilog -noattr {every_model}"
    with open(log_path, "w") as log:
        subprocess.run(["yosys", "-q", "-p", script], check=True, stdout=log, stderr=subprocess.STDOUT)

    models = {match.group(1): match.group(0) for match in MODULE.finditer(every_model.read_text())}
    text = []
    missing = []
    for name in sorted(cells):
        if name.startswith("ICG"):
            text.append(CLOCK_GATE.format(name=name))
        elif PHYSICAL.match(name):
            text.append(f"module {name}();\nendmodule\n")
        elif name in models:
            text.append(models[name] + "\n")
        else:
            missing.append(name)
    Path(out_path).write_text("".join(text))
    every_model.unlink()
    return missing
