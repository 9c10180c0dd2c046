#!/usr/bin/env python3
"""Layout picture"""

import argparse
import os
import subprocess
import sys
import tempfile

parser = argparse.ArgumentParser(description="Draw a DEF as a PNG with OpenROAD's image writer.")
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--width", type=int, default=1000, help="image width in pixels")
parser.add_argument("--highlight", action="append", default=[],
                    help="instance name prefix to colour and label, up to eight")
parser.add_argument("--grid", action="store_true", help="show the power grid")
parser.add_argument("--net", action="append", default=[],
                    help="net to highlight in the next colour after the instances, as the DEF names it")
parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                    help="draw only this window, in microns")
parser.add_argument("--congestion", action="store_true",
                    help="route globally on M2 to M7 and show the congestion map instead of the cells")
args = parser.parse_args()

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
lefs = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef"]


def glob_patterns(prefix):
    """Match a name prefix as written and as DEF escapes its brackets."""
    plain = "".join("\\" + char if char in "[]*?\\" else char for char in prefix) + "*"
    escaped = "".join("?\\" + char if char in "[]" else char for char in prefix) + "*"
    return [plain, escaped]


# Drawing steps, run inside the viewer so that highlights and labels work headless
view = []
view.append("gui::set_display_controls Misc/Instances/Names visible false")
if not args.grid:
    for nets in ("Power", "Ground"):
        view.append(f"gui::set_display_controls Nets/{nets} visible false")
if args.congestion:
    for nets in ("Signal", "Clock"):
        view.append(f"gui::set_display_controls Nets/{nets} visible false")
    view.append('gui::set_display_controls "Heat Maps/Routing Congestion" visible true')
view.append("set block [ord::get_db_block]")
for group, prefix in enumerate(args.highlight[:8]):
    patterns = glob_patterns(prefix)
    view.append(f"set count 0; set x 0; set y 0")
    view.append("foreach inst [$block getInsts] {")
    view.append("    set name [$inst getName]")
    view.append("    if {![string match {%s} $name] && ![string match {%s} $name]} { continue }" % tuple(patterns))
    view.append("    set box [$inst getBBox]; incr count")
    view.append("    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]; set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]")
    view.append("}")
    for pattern in patterns:
        view.append(f"catch {{select -type Inst -name {{{pattern}}} -highlight {group}}}")
    view.append("if {$count > 0} {")
    view.append("    set dbu [$block getDbUnitsPerMicron]")
    view.append(f"    add_label -position [list [expr {{$x / $count / double($dbu)}}] [expr {{$y / $count / double($dbu)}}]] "
                f"-color white -size 14 -anchor center {{{prefix}}}")
    view.append("}")
for index, net in enumerate(args.net):
    group = min(len(args.highlight[:8]) + index, 7)
    view.append(f"if {{[catch {{select -type Net -name {{{net}}} -highlight {group}}}]}} "
                f"{{ puts stderr {{draw_layout: no net {net}}}; exit 1 }}")
view.append("gui::clear_selections")
area = f" -area {{{' '.join(f'{value:g}' for value in args.window)}}}" if args.window else ""
view.append(f"save_image{area} -width {args.width} {os.path.abspath(args.png_file)}")

with tempfile.TemporaryDirectory() as folder:
    view_script = os.path.join(folder, "view.tcl")
    with open(view_script, "w") as handle:
        handle.write("\n".join(view) + "\n")
    main_script = os.path.join(folder, "main.tcl")
    with open(main_script, "w") as handle:
        for lef in lefs:
            handle.write(f"read_lef {os.path.join(platform, 'lef', lef)}\n")
        handle.write(f"read_def {os.path.abspath(args.def_file)}\n")
        if args.congestion:
            handle.write("set_routing_layers -signal M2-M7 -clock M4-M7\n")
            handle.write("set_global_routing_layer_adjustment M2-M7 0.25\n")
            handle.write("global_route -allow_congestion\n")
        handle.write(f'gui::show "source {view_script}" false\n')
    environment = dict(os.environ, QT_QPA_PLATFORM="offscreen", XDG_RUNTIME_DIR=folder)
    print(f"draw_layout: {args.def_file} to {args.png_file}")
    if os.path.exists(args.png_file):
        os.unlink(args.png_file)
    result = subprocess.run(["openroad", "-exit", "-no_splash", "-no_init", main_script],
                            env=environment, capture_output=True, text=True)
if result.returncode != 0 or not os.path.exists(args.png_file):
    sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
    sys.exit("draw_layout: failed")
print(f"draw_layout: wrote {args.png_file}")
