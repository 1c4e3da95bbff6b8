# ============================================================================
# layout_image.py : PNG picture of a level's placed database
# ============================================================================
#
# $PYTHON_EXE scripts/layout_image.py LEVEL STAGE OUTPUT.png

import glob
import os
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

level, stage, image = sys.argv[1:4]
project = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
build = os.path.join(project, "build", level)

# DEF from the database
folder = tempfile.mkdtemp(prefix="layout_image_", dir="/tmp")
def_file = os.path.join(folder, f"{stage}.def")
script = os.path.join(folder, "write_def.tcl")
with open(script, "w") as handle:
    handle.write(f"read_db {os.path.join(build, stage + '.odb')}\nwrite_def {def_file}\n")
subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], check=True,
               stdout=subprocess.DEVNULL)

# Technology, cell and macro views
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "fakeram7_256x32.lef"), os.path.join(platform, "fakeregfile_64x64.lef")]
lefs += sorted(glob.glob(os.path.join(project, "build", "*", "views", "*.lef")))

options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# Every cell's outline and Vt implant are drawn hatched, and tens of
# thousands of them overlap into a solid area that hides the cells and
# wires; the M8 and M9 power mesh (with V7 and V8) covers the rest. Those
# layers are left out, and the die and macros keep their own shapes.
hidden = ("OUTLINE", "VTN.OBS", "VTP.OBS", "M8", "M9", "V7", "V8")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if any(properties.source.startswith(name) or f"{name} " in properties.source for name in hidden):
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(image, 1600, 400)
print(f"layout_image: {image}")
