#!/usr/bin/env python3
# ============================================================================
# sensor_ir_drop.py
# Sign-off IR results with a 2% drop at the sensor
# ============================================================================

# Copies the report, the IR logs and the voltage files of a sign-off run,
# and sets the sensor's VDD nodes 2% of the supply below it, so that the
# sensor IR check must fail on the copy.

import re
import shutil
import sys
from pathlib import Path

SENSOR = re.compile(r"^u_sensor[./](.*[./])?u_tvsensor,")


def main():
    if len(sys.argv) != 3:
        print("usage: sensor_ir_drop.py SIGNOFF_DIR CASE_DIR")
        return 1
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    (target / "ir").mkdir(parents=True, exist_ok=True)
    shutil.copy(source / "report.json", target / "report.json")
    for name in ("VDD.log", "VSS.log", "VSS.voltage.csv"):
        shutil.copy(source / "ir" / name, target / "ir" / name)

    log = (source / "ir" / "VDD.log").read_text()
    supply = float(re.search(r"^Supply voltage\s*:\s*(\S+)\s*V", log, re.MULTILINE).group(1))

    lowered = 0
    with (source / "ir" / "VDD.voltage.csv").open() as reader, \
         (target / "ir" / "VDD.voltage.csv").open("w") as writer:
        for line in reader:
            if SENSOR.match(line):
                fields = line.rstrip("\n").split(",")
                fields[-1] = f"{0.98 * supply:.6f}"
                line = ",".join(fields) + "\n"
                lowered += 1
            writer.write(line)
    if lowered == 0:
        print(f"sensor_ir_drop: {source}/ir/VDD.voltage.csv has no sensor node")
        return 1
    print(f"sensor_ir_drop: {lowered} sensor nodes set to {0.98 * supply:.6f} V")
    return 0


if __name__ == "__main__":
    sys.exit(main())
