#!/usr/bin/env python3
"""Copy the ASAP7 platform into the build tree without M8, M9 and Pad."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

REMOVED = ["M8", "M9", "V7", "V8", "V9", "Pad"]
TOP_ROUTING_LAYER = "M7"
KIT_TECH_LEF = "asap7_tech_1x_201209.lef"
TECH_LEF = "asap7_tech_7m.lef"

# Names that each settings file must hold before the edit. A missing one
# means the kit changed under us, so the script stops rather than guess.
EXPECTED = {
    "openRoad/make_tracks.tcl": ["M8", "M9", "Pad"],
    "setRC.tcl": ["V7", "V8"],
}

# Files that must not name a removed layer after the edit.
SETTINGS = [
    "config.mk",
    "fastroute.tcl",
    "setRC.tcl",
    "openRoad/make_tracks.tcl",
    "openRoad/tapcell.tcl",
    "openRoad/pdn/grid_strategy-M1-M2-M5-M6.tcl",
    "openRoad/pdn/BLOCKS_grid_strategy.tcl",
    "openRoad/pdn/BLOCK_grid_strategy.tcl",
]

OPENER = re.compile(r"^(LAYER|VIA|VIARULE)\s+(\S+)")
LAYER_STATEMENT = re.compile(r"^\s*LAYER\s+(\S+)\s*;")


def fail(message):
    sys.exit(f"setup_platform: {message}")


def names_word(text, name):
    return re.search(rf"(?<![\w.]){re.escape(name)}(?![\w.])", text) is not None


def split_lef(lines):
    """Top-level LAYER, VIA and VIARULE blocks as (kind, name, lines); other lines as (None, None, [line])."""
    parts = []
    index = 0
    while index < len(lines):
        match = OPENER.match(lines[index])
        if not match:
            parts.append((None, None, [lines[index]]))
            index += 1
            continue
        kind, name = match.groups()
        closer = re.compile(rf"^\s*END\s+{re.escape(name)}\s*$")
        end = index + 1
        while end < len(lines) and not closer.match(lines[end]):
            end += 1
        if end == len(lines):
            fail(f"{kind} {name} has no END line")
        parts.append((kind, name, lines[index:end + 1]))
        index = end + 1
    return parts


def strip_tech_lef(source, target):
    lines = source.read_text().splitlines(keepends=True)
    kept = []
    found_layers = set()
    removed_vias = []
    for kind, name, block in split_lef(lines):
        if kind == "LAYER" and name in REMOVED:
            found_layers.add(name)
            continue
        if kind in ("VIA", "VIARULE"):
            used = {m.group(1) for m in map(LAYER_STATEMENT.match, block[1:]) if m}
            if used & set(REMOVED):
                removed_vias.append(f"{kind} {name}")
                continue
        kept.extend(block)

    missing = [name for name in REMOVED if name not in found_layers]
    if missing:
        fail(f"{source.name} has no LAYER {', '.join(missing)}")
    text = "".join(kept)
    body = "\n".join(line.split("#", 1)[0] for line in text.splitlines())
    left = [name for name in REMOVED if names_word(body, name)]
    if left:
        fail(f"{target.name} still names {', '.join(left)}")
    target.write_text(text)
    return sorted(found_layers), removed_vias


def drop_lines(path, expected):
    lines = path.read_text().splitlines(keepends=True)
    kept = []
    found = set()
    for line in lines:
        hits = {name for name in REMOVED if names_word(line.split("#", 1)[0], name)}
        if hits:
            found |= hits
            continue
        kept.append(line)
    missing = [name for name in expected if name not in found]
    if missing:
        fail(f"{path.name} has no entry for {', '.join(missing)}")
    path.write_text("".join(kept))
    return len(lines) - len(kept)


def point_at_tech_lef(path):
    text = path.read_text()
    if KIT_TECH_LEF not in text:
        fail(f"{path} does not name {KIT_TECH_LEF}")
    path.write_text(text.replace(KIT_TECH_LEF, TECH_LEF))


def check_settings(platform):
    config = (platform / "config.mk").read_text()
    match = re.search(r"^export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)", config, re.M)
    if not match or match.group(1) != TOP_ROUTING_LAYER:
        fail(f"config.mk does not route up to {TOP_ROUTING_LAYER}")
    for name in SETTINGS:
        text = (platform / name).read_text()
        body = "\n".join(line.split("#", 1)[0] for line in text.splitlines())
        left = [layer for layer in REMOVED if names_word(body, layer)]
        if left:
            fail(f"{name} still names {', '.join(left)}")


VERIFY_TCL = """\
foreach lef $lefs {{ read_lef $lef }}
set tech [ord::get_db_tech]
foreach layer [$tech getLayers] {{
    puts "LAYER [$layer getName] [$layer getType] [$layer getRoutingLevel]"
}}
foreach via [$tech getVias] {{ puts "VIA [$via getName]" }}
foreach rule [$tech getViaGenerateRules] {{ puts "VIARULE [$rule getName]" }}

# Tracks and RC need a block with rows
read_liberty {liberty}
read_verilog {probe}
link_design probe
initialize_floorplan -die_area {{0 0 20 20}} -core_area {{2 2 18 18}} -site asap7sc7p5t
source {tracks}
source {set_rc}
puts "SETTINGS_OK"
"""


def verify(platform, openroad):
    lef_dir = platform / "lef"
    lefs = [lef_dir / TECH_LEF] + sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [lef_dir / "fakeram_256x64.lef", lef_dir / "fakeram7_64x28.lef"]
    # setRC.tcl needs the units of a Liberty file
    liberty = platform / "lib" / "NLDM" / "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"
    with tempfile.TemporaryDirectory() as scratch:
        probe = Path(scratch) / "probe.v"
        probe.write_text("module probe;\nendmodule\n")
        script = Path(scratch) / "verify.tcl"
        script.write_text(
            "set lefs {" + " ".join(str(p) for p in lefs) + "}\n"
            + VERIFY_TCL.format(liberty=liberty, probe=probe, tracks=platform / "openRoad" / "make_tracks.tcl",
                                set_rc=platform / "setRC.tcl"))
        run = subprocess.run([openroad, "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                             capture_output=True, text=True)
    log = run.stdout + run.stderr
    (platform.parent / "verify_layers.log").write_text(log)
    if run.returncode != 0 or "SETTINGS_OK" not in run.stdout or re.search(r"\[ERROR", log):
        fail(f"OpenROAD could not read the reduced kit, see {platform.parent / 'verify_layers.log'}")

    layers = {}
    objects = []
    for line in run.stdout.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 4:
            layers[words[1]] = (words[2], int(words[3]))
        elif words[:1] in (["VIA"], ["VIARULE"]):
            objects.append(words[1])
    left = [name for name in REMOVED if name in layers]
    if left:
        fail(f"OpenROAD still reads layers {', '.join(left)}")
    routing = sorted((level, name) for name, (kind, level) in layers.items() if kind == "ROUTING")
    if not routing or routing[-1][1] != TOP_ROUTING_LAYER:
        fail(f"top routing layer is {routing[-1][1] if routing else 'missing'}, not {TOP_ROUTING_LAYER}")
    return [name for level, name in routing], len(objects)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "asap7"))
    parser.add_argument("--out", default="build/platform/asap7")
    parser.add_argument("--openroad", default=shutil.which("openroad") or "openroad")
    args = parser.parse_args()

    kit = Path(args.kit)
    out = Path(args.out)
    if not (kit / "lef" / KIT_TECH_LEF).is_file():
        fail(f"no ASAP7 platform at {kit}")

    # Copy aside, edit, then move into place
    out.parent.mkdir(parents=True, exist_ok=True)
    staging = out.parent / (out.name + ".new")
    shutil.rmtree(staging, ignore_errors=True)
    shutil.copytree(kit, staging, symlinks=False)

    # Technology LEF
    layers, vias = strip_tech_lef(staging / "lef" / KIT_TECH_LEF, staging / "lef" / TECH_LEF)
    (staging / "lef" / KIT_TECH_LEF).unlink()
    point_at_tech_lef(staging / "config.mk")
    point_at_tech_lef(staging / "KLayout" / "asap7.lyt")

    # Tracks and RC
    dropped = {name: drop_lines(staging / name, expected) for name, expected in EXPECTED.items()}
    check_settings(staging)

    routing, via_count = verify(staging, args.openroad)

    shutil.rmtree(out, ignore_errors=True)
    staging.rename(out)

    print(f"setup_platform: {out}/lef/{TECH_LEF} without layers {' '.join(layers)}")
    print(f"setup_platform: removed {len(vias)} via definitions and rules: {', '.join(vias)}")
    for name, count in dropped.items():
        print(f"setup_platform: removed {count} lines from {name}")
    print(f"setup_platform: routing layers {' '.join(routing)}, {via_count} vias and via rules left")


if __name__ == "__main__":
    main()
