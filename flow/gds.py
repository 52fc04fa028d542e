import os
import sys
import pya

build = os.environ["BUILD"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram")
design = {"l1b": "icecap_l1b", "l1b6": "icecap_l1b6", "l1b_132": "icecap_l1b"}[os.environ.get("PRODUCT", "l1b")]
macros = ("RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist")

# The LEF files are named with their full paths, since the reader would look for them beside the DEF.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = [os.path.join(platform, "lef/sg13g2_tech.lef"), os.path.join(platform, "lef/sg13g2_stdcell.lef")] + \
    [os.path.join(sram, "lef", name + ".lef") for name in macros]
config.read_lef_with_def = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.dbu = 0.001

layout = pya.Layout()
layout.read(os.path.join(build, "6_final.def"), options)
top = layout.cell(design)

# cell views from the kit in place of the LEF abstracts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in [os.path.join(platform, "gds/sg13g2_stdcell.gds")] + [os.path.join(sram, "gds", name + ".gds") for name in macros]:
    layout.read(gds)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

# Empty leaf cells of the SRAMs are placeholders in the kit's own views.
missing = [cell.name for cell in result.each_cell() if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_")]
orphans = [cell.name for cell in result.each_cell() if cell.name != design and cell.parent_cells() == 0]
if missing or orphans:
    print("gds: cells without layout %s, orphan cells %s" % (missing[:5], orphans[:5]))
    sys.exit(1)

stream = pya.SaveLayoutOptions()
stream.format = "GDS2"
result.write(os.path.join(build, "6_final.gds.part"), stream)
os.replace(os.path.join(build, "6_final.gds.part"), os.path.join(build, "6_final.gds"))
print("gds: %d cells written to %s" % (result.cells(), os.path.join(build, "6_final.gds")))
