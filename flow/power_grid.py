#!/usr/bin/env python3
"""Power grids. A partition has rails on M1 and M2 and straps on M5 and M6, with the M6 spine bands left free.
The top adds M7 to M9, joins the partitions' M6 straps from M7 and keeps its own M6 straps off the partitions."""

import argparse
import json
from pathlib import Path

from settings import read_settings


def partition_grid(settings, plan):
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
        "# FIFO macros: M5 straps of their own, closer than the core's, over the M4 supply pins and joined to M6",
        "define_pdn_grid -name macros -voltage_domains CORE -macro -halo {2.0 2.0 2.0 2.0} -default",
        f"add_pdn_stripe -grid macros -layer M5 -width {settings['M5_STRAP_WIDTH']} -spacing {settings['M5_STRAP_SPACING']} "
        f"-pitch {settings['SRAM_M5_STRAP_PITCH']} -offset {settings['SRAM_M5_STRAP_OFFSET']}",
        "add_pdn_connect -grid macros -layers {M4 M5}",
        "add_pdn_connect -grid macros -layers {M5 M6}",
        "",
        "pdngen",
        "",
        "# Keep signal routing of this block out of the spine bands",
    ]
    for band_low, band_high in bands:
        lines.append(f"create_obstruction -layer M6 -region {{{core[0]:.3f} {band_low:.3f} {core[2]:.3f} {band_high:.3f}}}")

    # Keep this block's M6 off its pin edges, where the top's vias onto the M5 pins need room
    die = plan["die"]
    edge = float(settings["PIN_EDGE_KEEPOUT"])
    lines.append("# Keep M6 wiring of this block off the pin edges, where the top drops its vias onto the pins")
    for low, high in ((die[1], die[1] + edge), (die[3] - edge, die[3])):
        lines.append(f"create_obstruction -layer M6 -region {{{die[0]:.3f} {low:.3f} {die[2]:.3f} {high:.3f}}}")
    print(f"power grid: {total} M6 strap pairs outside {len(bands)} spine bands")
    return lines


def stripe(settings, grid, layer, offset, count=None, pitch=None):
    """One add_pdn_stripe line from the level's LAYER_STRAP_* settings."""
    pitch = pitch or float(settings[f"{layer}_STRAP_PITCH"])
    line = (f"add_pdn_stripe -grid {grid} -layer {layer} -width {settings[f'{layer}_STRAP_WIDTH']} "
            f"-spacing {settings[f'{layer}_STRAP_SPACING']} -pitch {pitch:.3f} -offset {offset:.3f}")
    if count is not None:
        line += f" -number_of_straps {count}"
    return line


def top_grid(settings, plan):
    core = plan["core"]
    blocks = sorted((entry for entry in plan["macros"] if entry["name"] in plan["partitions"]), key=lambda entry: entry["x"])
    block_top = max(entry["y"] + entry["height"] for entry in blocks)

    # Put an M5 pair at the centre of every channel between partitions, so the short rows there reach the grid;
    # the partition pitch is a whole number of M5 strap pitches
    partition_pitch = blocks[1]["x"] - blocks[0]["x"]
    m5_pitch = partition_pitch / round(partition_pitch / float(settings["M5_STRAP_PITCH"]))
    m5_pair = 2 * float(settings["M5_STRAP_WIDTH"]) + float(settings["M5_STRAP_SPACING"])
    channel_centre = (blocks[0]["x"] + blocks[0]["width"] + blocks[1]["x"]) / 2
    m5_offset = (channel_centre - m5_pair / 2 - core[0]) % m5_pitch

    # Keep the top's M6 straps north of the partition row; over a partition M6 belongs to it and to the spine
    m6_low = block_top + plan["macro_halo_um"] - core[1]
    m6_pitch = float(settings["M6_STRAP_PITCH"])
    m6_width_pair = 2 * float(settings["M6_STRAP_WIDTH"]) + float(settings["M6_STRAP_SPACING"])
    m6_count = int((core[3] - core[1] - m6_low - m6_width_pair) // m6_pitch) + 1

    # One M6 pair along the rows under the partitions, clear of their edge. It meets every M7 strap and every M5
    # strap's stub below the row, so that those rows and the channels' M5 pairs are fed from the south too; without
    # it they reached the upper grid only through the M5 pairs, north of the partitions.
    block_bottom = min(entry["y"] for entry in blocks)
    strip_width = float(settings.get("STRIP_M6_STRAP_WIDTH", settings["M6_STRAP_WIDTH"]))
    m6_pair = 2 * strip_width + float(settings["M6_STRAP_SPACING"])
    strip_room = block_bottom - core[1]
    if m6_pair + 0.2 > strip_room:
        raise SystemExit(f"power grid: no room for an M6 pair in the {strip_room:.2f} um under the partitions")
    strip_offset = (strip_room - m6_pair) / 2

    # A wide M5 pair in every channel between partitions, beside the cell strap pair at its centre, for the rows
    # there, which the M5 pairs reach only from the M6 straps at the channel's two ends
    channel_lines = []
    if settings.get("CHANNEL_M5_STRAP_WIDTH"):
        width = float(settings["CHANNEL_M5_STRAP_WIDTH"])
        spacing = float(settings["M5_STRAP_SPACING"])
        channel_pair = 2 * width + spacing
        gap = float(settings["CHANNEL_M5_STRAP_GAP"])
        channel_offset = channel_centre + m5_pair / 2 + gap - core[0]
        channel_lines.append(f"add_pdn_stripe -grid core -layer M5 -width {width} -spacing {spacing} "
                             f"-pitch {partition_pitch:.3f} -offset {channel_offset:.3f} -number_of_straps {len(blocks) - 1}")

    # M7 pairs on a pitch that divides the partition pitch, one pair over each partition's centre: the partition's
    # current is drawn over its M6 pins from there, and it climbed 10 um of them to the nearest M7 pair (run top-r11)
    m7_pitch = partition_pitch / round(partition_pitch / float(settings["M7_STRAP_PITCH"]))
    m7_pair = 2 * float(settings["M7_STRAP_WIDTH"]) + float(settings["M7_STRAP_SPACING"])
    partition_centre = blocks[0]["x"] + blocks[0]["width"] / 2
    m7_offset = (partition_centre - m7_pair / 2 - core[0]) % m7_pitch
    m7_places = [core[0] + m7_offset + step * m7_pitch for step in range(int((core[2] - core[0]) // m7_pitch) + 1)]

    # And an M7 pair in each gap between side-by-side SRAMs that no pair of the pitch reaches: the core's M6 straps
    # are cut at the SRAMs, and a gap's pieces had no way up but M5 (2.4% at sign-off, run top-r11)
    srams = sorted((entry for entry in plan["macros"] if entry.get("master") in settings["SRAM_MASTERS"].split()),
                   key=lambda entry: entry["x"])
    gap_lines = []
    halo = float(settings["SRAM_GRID_HALO"])
    for left, right in zip(srams, srams[1:]):
        if abs(left["y"] - right["y"]) > 1e-3:
            continue
        low, high = left["x"] + left["width"] + halo, right["x"] - halo
        if high - low < m7_pair + 2:
            continue
        if any(low <= place and place + m7_pair <= high for place in m7_places):
            continue
        centre = (low + high) / 2 - m7_pair / 2
        if any(abs(centre - place) < m7_pair + float(settings["M7_STRAP_SPACING"]) for place in m7_places):
            continue
        gap_lines.append(stripe(settings, "core", "M7", centre - core[0], count=1))

    # An M5 pair just inside each row end beside an SRAM where no pair of the pitch lies within half a pitch of it,
    # so that no rail runs further from a strap than in the open rows. The rows of a gap are otherwise fed from one
    # side: between two ROB pairs the pitch's pair fell into the rows' keep-out, and the bclk trunk's buffers at the
    # rows' west end dropped 2.65% (run release-2.1b).
    m5_places = [core[0] + m5_offset + step * m5_pitch for step in range(int((core[2] - core[0]) // m5_pitch) + 1)]
    keep_out = plan["macro_halo_um"]
    inset = float(settings["SRAM_EDGE_M5_INSET"])
    edge_lines = []
    for sram in srams:
        for side in (-1, 1):
            edge = sram["x"] + sram["width"] + keep_out if side > 0 else sram["x"] - keep_out
            gaps = [other["x"] - sram["x"] - sram["width"] if side > 0 else sram["x"] - other["x"] - other["width"]
                    for other in srams if other is not sram and abs(other["y"] - sram["y"]) < 1e-3]
            gaps = [gap for gap in gaps if gap >= 0]
            if gaps and min(gaps) < 2 * keep_out + 2 * inset + m5_pair:
                continue
            if side > 0:
                distances = [place - edge for place in m5_places if place >= edge]
            else:
                distances = [edge - place - m5_pair for place in m5_places if place + m5_pair <= edge]
            if distances and min(distances) <= m5_pitch / 2:
                continue
            place = edge + inset if side > 0 else edge - inset - m5_pair
            edge_lines.append(stripe(settings, "core", "M5", place - core[0], count=1))

    lines = [
        "# Power grid, written by flow/power_grid.py",
        "",
        "# Supplies",
        "add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power",
        "add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground",
        "global_connect",
        "set_voltage_domain -name CORE -power VDD -ground VSS",
        "",
        "# Rails, cell straps on M5 and M6, and the upper mesh that carries the supply from the bumps on M9",
        "define_pdn_grid -name core -voltage_domains CORE -pins M9",
        f"add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch {settings['RAIL_PITCH']} -offset 0 -followpins",
        f"add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch {settings['RAIL_PITCH']} -offset 0 -followpins",
        stripe(settings, "core", "M5", m5_offset, pitch=m5_pitch),
        *channel_lines,
        *edge_lines,
        stripe(settings, "core", "M6", m6_low, count=m6_count),
        stripe(dict(settings, M6_STRAP_WIDTH=strip_width), "core", "M6", strip_offset, count=1),
        stripe(settings, "core", "M7", m7_offset, pitch=m7_pitch),
        *gap_lines,
        stripe(settings, "core", "M8", float(settings["M8_STRAP_OFFSET"])),
        stripe(settings, "core", "M9", float(settings["M9_STRAP_OFFSET"])),
        "add_pdn_connect -grid core -layers {M1 M2}",
        "add_pdn_connect -grid core -layers {M2 M5}",
        "add_pdn_connect -grid core -layers {M5 M6}",
        "# Space the V6 cuts and the V8 cuts apart, as the kit's rules ask between wide straps",
        f"add_pdn_connect -grid core -layers {{M6 M7}} -cut_pitch {settings['M6_M7_CUT_PITCH']}",
        "add_pdn_connect -grid core -layers {M7 M8}",
        f"add_pdn_connect -grid core -layers {{M8 M9}} -cut_pitch {settings['M8_M9_CUT_PITCH']}",
        "",
        "# Partitions: their M6 strap pins meet the top's M7 straps",
        f"define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {{{settings['PARTITION_MASTER']}}}",
        f"add_pdn_connect -grid partitions -layers {{M6 M7}} -cut_pitch {settings['M6_M7_CUT_PITCH']}",
        "",
        "# SRAMs: straps of their own on M5 over the M4 supply pins, joined to the top's M6 straps. The grid's halo",
        "# stays inside the rows' keep-out, so the first rail beyond it still meets a core strap",
        f"define_pdn_grid -name srams -voltage_domains CORE -macro -cells {{{settings['SRAM_MASTERS']}}} "
        f"-halo {settings['SRAM_GRID_HALO']}",
        f"add_pdn_stripe -grid srams -layer M5 -width {settings['M5_STRAP_WIDTH']} -spacing {settings['M5_STRAP_SPACING']} "
        f"-pitch {settings['SRAM_M5_STRAP_PITCH']} -offset {settings['SRAM_M5_STRAP_OFFSET']}",
        "add_pdn_connect -grid srams -layers {M4 M5}",
        "add_pdn_connect -grid srams -layers {M5 M6}",
        "",
        "pdngen",
    ]
    print(f"power grid: M5 pairs every {m5_pitch:.3f} um, one in each partition channel; "
          f"{m6_count} M6 pairs north of the partitions and one under them; M7 pairs every {m7_pitch:.3f} um and "
          f"{len(gap_lines)} more between SRAMs; {len(edge_lines)} M5 pairs at row ends beside SRAMs")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--tcl", required=True)
    options = parser.parse_args()

    settings = read_settings(options.settings)
    plan = json.loads(Path(options.plan).read_text())
    if settings.get("LEVEL") == "top":
        lines = top_grid(settings, plan)
    else:
        lines = partition_grid(settings, plan)
    Path(options.tcl).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
