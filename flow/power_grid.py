#!/usr/bin/env python3
"""Partition power grid: rails on M1 and M2, straps on M5 and M6, with the M6 spine bands left free."""

import argparse
import json
from pathlib import Path

from settings import read_settings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--tcl", required=True)
    options = parser.parse_args()

    settings = read_settings(options.settings)
    plan = json.loads(Path(options.plan).read_text())
    core = plan["core"]
    bands = sorted(plan["m6_free_bands"])
    width = float(settings["M6_STRAP_WIDTH"])
    spacing = float(settings["M6_STRAP_SPACING"])
    pitch = float(settings["M6_STRAP_PITCH"])
    pair = 2 * width + spacing

    lines = [
        "# Power grid, written by flow/power_grid.py",
        "",
        "# Supplies",
        "add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power",
        "add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground",
        "global_connect",
        "set_voltage_domain -name CORE -power VDD -ground VSS",
        "",
        "# Rails and straps of the cell rows; the top joins the M6 straps",
        "define_pdn_grid -name core -voltage_domains CORE -pins M6",
        f"add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch {settings['RAIL_PITCH']} -offset 0 -followpins",
        f"add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch {settings['RAIL_PITCH']} -offset 0 -followpins",
        f"add_pdn_stripe -grid core -layer M5 -width {settings['M5_STRAP_WIDTH']} "
        f"-spacing {settings['M5_STRAP_SPACING']} -pitch {settings['M5_STRAP_PITCH']} -offset 0.3",
    ]

    # Place M6 strap pairs only between the spine bands
    free = []
    low = core[1]
    for band_low, band_high in bands:
        free.append((low, band_low))
        low = band_high
    free.append((low, core[3]))
    total = 0
    for low, high in free:
        room = high - low - pair - 2 * spacing
        if room < 0:
            continue
        count = int(room // pitch) + 1
        used = (count - 1) * pitch + pair
        offset = low - core[1] + (high - low - used) / 2
        lines.append(f"add_pdn_stripe -grid core -layer M6 -width {width} -spacing {spacing} -pitch {pitch} "
                     f"-offset {offset:.3f} -number_of_straps {count}")
        total += count
    lines += [
        "add_pdn_connect -grid core -layers {M1 M2}",
        "add_pdn_connect -grid core -layers {M2 M5}",
        "add_pdn_connect -grid core -layers {M5 M6}",
        "",
        "# FIFO macros: their M4 supply pins meet the M5 straps",
        "define_pdn_grid -name macros -voltage_domains CORE -macro -halo {2.0 2.0 2.0 2.0} -default",
        "add_pdn_connect -grid macros -layers {M4 M5}",
        "",
        "pdngen",
        "",
        "# Keep signal routing of this block out of the spine bands",
    ]
    for band_low, band_high in bands:
        lines.append(f"create_obstruction -layer M6 -region {{{core[0]:.3f} {band_low:.3f} {core[2]:.3f} {band_high:.3f}}}")
    Path(options.tcl).write_text("\n".join(lines) + "\n")
    print(f"power grid: {total} M6 strap pairs outside {len(bands)} spine bands")


if __name__ == "__main__":
    main()
