source flow/common.tcl
set out [stage_dir finish]
# The base finishes the database of the split nets; a layout ECO (eco/eco.mk) names its own last routed stage.
set finish_source [expr {[info exists ::env(FINISH_SOURCE)] ? $::env(FINISH_SOURCE) : "route_split"}]
open_stage $finish_source
set ::clock_tree_built 1
read_constraints func

# FILL
# Fill cells only. Decap cells placed after routing break Metal1 spacing (M1.b).
filler_placement $fill_cells
global_connect
check_placement -verbose

# DATABASE, DEF, NETLIST
write_stage finish
write_def $out/$design.def
write_verilog -remove_cells $fill_cells $out/$design.v

# GDS
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2
set layer_map $kit_dir/libs.tech/klayout/tech/sg13g2.map
set cell_layouts [list $kit_dir/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
foreach master $macro_masters {
  lappend cell_layouts $sram_dir/gds/$master.gds
}
set lefs [list $tech_lef $cell_lef {*}[lmap master $macro_masters {macro_view $master .lef}]]
set empty_allowed {^RM_IHPSG13_\dP_BITKIT_16x2_}   ;# SRAM bit-cell kit cells that carry no shapes of their own

# The LEF files are given by absolute path. With paths relative to the DEF, as in a technology file, a DEF read
# from another folder loses its signal vias with warnings only. The stream then counts the via instances against
# the vias that the DEF's wiring names, and fails on any loss, on a cell without layout and on an orphan cell.
set stream {
import re
import sys
import klayout.db as db

definition, output, design, layer_map, empty_allowed, lefs, layouts = sys.argv[1:8]
lefs = lefs.split()
layouts = layouts.split()

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.map_file = layer_map
layout = db.Layout()
layout.read(definition, options)
top = layout.cell(design)

# cell outlines from the LEF give way to the layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in layouts:
    layout.read(path)

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)
final = result.cell(design)

problems = []
allowed = re.compile(empty_allowed)
for cell in result.each_cell():
    if cell.is_empty() and not allowed.match(cell.name):
        problems.append("cell %s has no layout" % cell.name)
    if cell.name != design and cell.parent_cells() == 0:
        problems.append("orphan cell %s" % cell.name)

# vias named in the DEF wiring against via instances in the stream
text = open(definition).read()
via_names = set(re.findall(r"^\s*-\s+(\S+)", text[text.find("\nVIAS "):text.find("\nEND VIAS")], re.M))
for lef in lefs:
    via_names.update(re.findall(r"^VIA\s+(\S+)", open(lef).read(), re.M | re.I))
wiring = text[text.find("\nSPECIALNETS "):text.find("\nEND SPECIALNETS")]
wiring += text[text.find("\nNETS "):text.find("\nEND NETS")]
named = sum(1 for token in re.findall(r"\)\s+(\S+)", wiring) if token in via_names)
placed = 0
for instance in final.each_inst():
    name = result.cell(instance.cell_index).name
    if name.startswith("VIA_") or name in via_names:
        placed += instance.size()
print("Vias in the DEF wiring: %d, via instances in the stream: %d" % (named, placed))
if named == 0 or placed < named:
    problems.append("the stream holds %d via instances for %d vias in the DEF" % (placed, named))

if problems:
    print("\n".join(problems))
    sys.exit(1)
result.write(output)
print("Wrote %s with %d cells" % (output, result.cells()))
}
exec $::env(PYTHON_EXE) - [file normalize $out/$design.def] [file normalize $out/$design.gds] $design $layer_map \
  $empty_allowed [join [lmap lef $lefs {file normalize $lef}]] [join $cell_layouts] << $stream >@ stdout 2>@ stderr
