import re
import sys
from pathlib import Path

views, bad = Path(sys.argv[1]), Path(sys.argv[2])
bad.mkdir(parents=True, exist_ok=True)

# The model's SDC without the data ports' driving cell, as views-liberty writes it, but with the clock ports'
sdc = (views / "fxe_func.sdc").read_text()
clock = re.compile(r"^set_driving_cell .*\[get_ports \{(?:clk|cfg_clk)\}\]$")
lines = [line for line in sdc.splitlines() if not line.startswith("set_driving_cell ") or clock.match(line)]
kept = [line for line in lines if line.startswith("set_driving_cell ")]
assert len(kept) == 2, f"fxe_func.sdc drives {len(kept)} clock ports, not 2"
(bad / "model_func.sdc").write_text("\n".join(lines) + "\n")

for corner in ("SS", "FF"):
    spef = bad / f"fxe_{corner}.spef"
    spef.unlink(missing_ok=True)
    spef.symlink_to(views / f"fxe_{corner}.spef")
