"""Peak of a coupled glitch on a victim held by sg13g2_buf_1: ngspice against the first-order model.

The first-order model holds the victim through a linear resistance taken from the driver's Liberty
(the slope of delay against load, over ln 2) and takes the smaller of the charge-sharing bound and the
ramp response. The ratio of the transistor-level peak to the model's peak is what the limit margin must
cover.
"""

import math
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from glitch_limits import CORNERS, PDK_DIR, SPICEINIT  # noqa: E402

LIBERTY = {
    "slow": "sg13g2_stdcell_slow_1p08V_125C.lib",
    "fast": "sg13g2_stdcell_fast_1p32V_m40C.lib",
}
DRIVER = "sg13g2_buf_1"
# (ground fF, coupling fF, aggressor slew ps)
CASES = [(10, 10, 30), (10, 10, 100), (40, 20, 30), (40, 20, 100), (100, 50, 60)]


def holding_resistance(corner, table):
    """kOhm from the first two load points at the smallest input slew of a delay table."""
    path = os.path.join(PDK_DIR, "libs.ref/sg13g2_stdcell/lib", LIBERTY[corner])
    text = open(path).read()
    cell = text[re.search(r"cell \s*\(\s*\"?%s\"?\s*\)" % DRIVER, text).start():]
    body = cell[cell.index(table):]
    loads = [float(x) for x in re.search(r'index_2\s*\("([^"]*)"', body).group(1).split(",")]
    first_row = re.search(r'values\s*\(\s*\\?\s*"([^"]*)"', body).group(1)
    delays = [float(x) for x in first_row.split(",")]
    return (delays[1] - delays[0]) / (loads[1] - loads[0]) / math.log(2)


def first_order(supply, ground, coupling, slew, resistance):
    total = ground + coupling
    tau = resistance * 1e3 * total * 1e-15
    ramp = slew * 1e-12 / 0.8
    sharing = supply * coupling / total
    ramp_peak = supply * coupling / total * tau / ramp * (1 - math.exp(-ramp / tau))
    return min(sharing, ramp_peak)


def simulate(folder, corner, quiet, ground, coupling, slew):
    settings = CORNERS[corner]
    supply = settings["supply"]
    ramp = slew / 0.8
    start, end = (0, supply) if quiet == 0 else (supply, 0)
    lines = [
        "coupled glitch on a victim held by %s" % DRIVER,
        ".lib cornerMOSlv.lib %s" % settings["mos"],
        ".temp %d" % settings["temperature"],
        ".include sg13g2_stdcell.spice",
        "vsupply vdd 0 %g" % supply,
        "vground vss 0 0",
        "vinput in 0 %g" % (supply * quiet),
        "x1 victim in vdd vss %s" % DRIVER,
        "cground victim 0 %gf" % ground,
        "ccouple victim aggressor %gf" % coupling,
        "vaggressor aggressor 0 pwl(0 %g 200p %g %gp %g)" % (start, start, 200 + ramp, end),
        ".control",
        "tran 1p 2n",
        "let base = v(victim)[0]",
        "let peak = vecmax(abs(v(victim) - base)) / %g" % supply,
        'echo "PEAK $&peak"',
        ".endc",
        ".end",
    ]
    path = os.path.join(folder, "margin_%s_%d_%d_%d_%d.sp" % (corner, quiet, ground, coupling, slew))
    with open(path, "w") as deck:
        deck.write("\n".join(lines) + "\n")
    environment = dict(os.environ, PDK="ihp-sg13g2", PDK_ROOT=os.path.dirname(PDK_DIR))
    result = subprocess.run(["ngspice", "-b", os.path.basename(path)], cwd=folder, env=environment,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    peaks = [float(line.split()[1]) for line in result.stdout.splitlines() if line.startswith("PEAK ")]
    if result.returncode or not peaks:
        raise SystemExit("FAIL %s did not run" % path)
    return peaks[0]


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    shutil.copy(SPICEINIT, os.path.join(folder, ".spiceinit"))
    with open(os.path.join(folder, ".spiceinit"), "a") as spiceinit:
        spiceinit.write("set num_threads=1\n")
    print("corner\tquiet\tground_fF\tcoupling_fF\tslew_ps\tR_kohm\tngspice\tmodel\tratio")
    worst = 0
    for corner in CORNERS:
        supply = CORNERS[corner]["supply"]
        for quiet, table in ((0, "cell_fall"), (1, "cell_rise")):
            resistance = holding_resistance(corner, table)
            for ground, coupling, slew in CASES:
                real = simulate(folder, corner, quiet, ground, coupling, slew)
                model = first_order(supply, ground, coupling, slew, resistance) / supply
                worst = max(worst, real / model)
                print("%s\t%s\t%d\t%d\t%d\t%.2f\t%.3f\t%.3f\t%.2f"
                      % (corner, "high" if quiet else "low", ground, coupling, slew, resistance, real, model, real / model))
    print("largest ratio of the ngspice peak to the first-order peak: %.2f" % worst)


if __name__ == "__main__":
    main()
