import re
import shutil
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
target.mkdir(parents=True)
(target / "llc_bank.gds").symlink_to((source / "llc_bank.gds").resolve())

# abstract without the last response bit and without the M8 straps of VDD
lef = (source / "llc_bank.lef").read_text()
lef, dropped = re.subn(r"^  PIN rsp_data\[255\]\n.*?^  END rsp_data\[255\]\n", "", lef, flags=re.M | re.S)
power = re.search(r"^  PIN VDD\n.*?^  END VDD\n", lef, re.M | re.S)
stripped = re.sub(r"^      LAYER M8 ;\n(?:^        RECT .*\n)+", "", power.group(0), flags=re.M)
if not dropped or stripped == power.group(0):
    sys.exit("the abstract has no rsp_data[255] or no M8 shapes on VDD")
(target / "llc_bank.lef").write_text(lef.replace(power.group(0), stripped))

# netlist with a request address one bit short
netlist = (source / "llc_bank.v").read_text()
netlist, narrowed = re.subn(r"^(\s*input) \[39:0\] req_addr;", r"\1 [38:0] req_addr;", netlist, count=1, flags=re.M)
if not narrowed:
    sys.exit("the netlist declares no req_addr[39:0]")
(target / "llc_bank.v").write_text(netlist)

# one model with req_ready turned into an input
models = sorted(source.glob("llc_bank_*_*.lib"))
for model in models:
    shutil.copy(model, target / model.name)
first = target / models[0].name
text, flipped = re.subn(r'(pin\("req_ready"\) \{\s*direction : )output', r"\1input", first.read_text(), count=1)
if not flipped:
    sys.exit(f"{first.name} has no output req_ready")
first.write_text(text)

# constraints with the core period cut to 700 ps, for the trial to fail on
constraints = (source / "llc_bank_func.sdc").read_text()
constraints, cut = re.subn(r"^set core_period \d+$", "set core_period 700", constraints, count=1, flags=re.M)
if not cut:
    sys.exit("the functional SDC sets no core period")
(target / "llc_bank_func.sdc").write_text(constraints)
shutil.copy(source / "llc_bank_func_slow.ports.tsv", target)

# a shift model whose setup checks at rsp_ready are 20 ps short, optimistic at that one port, in a folder of
# its own with the clean abstract and constraints so that nothing else fails
optimistic = target / "optimistic"
optimistic.mkdir()
for name in ("llc_bank.lef", "llc_bank_shift.sdc", "llc_bank_shift_fast.ports.tsv"):
    (optimistic / name).symlink_to((source / name).resolve())
model = (source / "llc_bank_shift_fast.lib").read_text()
pin = re.search(r'^    pin\("rsp_ready"\) \{\n.*?^    \}\n', model, re.M | re.S)
if not pin:
    sys.exit("llc_bank_shift_fast.lib has no pin rsp_ready")


def shorten(arc):
    if "timing_type : setup_" not in arc.group(0):
        return arc.group(0)
    return re.sub(r'"([-0-9.,]+)"',
                  lambda row: '"' + ",".join(f"{float(value) - 20:.2f}" for value in row.group(1).split(",")) + '"',
                  arc.group(0))


damaged = re.sub(r"^      timing\(\) \{\n.*?^      \}\n", shorten, pin.group(0), flags=re.M | re.S)
if damaged == pin.group(0):
    sys.exit("rsp_ready has no setup arc in llc_bank_shift_fast.lib")
(optimistic / "llc_bank_shift_fast.lib").write_text(model.replace(pin.group(0), damaged))
