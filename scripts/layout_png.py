# Layout picture from a DEF (klayout -zz -r scripts/layout_png.py -rd source=X.def -rd target=X.png)
import glob
import os
import pya

platform = os.path.abspath("build/platform/asap7_m7")
technology = pya.Technology.create_technology("asap7_m7")
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + sorted(
    glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef")) + [
    f"{platform}/lef/fakeram_256x64.lef", f"{platform}/lef/fakeregfile_64x64.lef"]
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.dbu = 0.001
config.macro_resolution_mode = 1
options.lefdef_config = config

view = pya.LayoutView(True)
view.load_layout(source, options, True)
view.max_hier()
view.clear_layers()

# Drop the cell name texts
layout = view.cellview(0).layout()
for cell in layout.each_cell():
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        texts = [shape for shape in shapes.each(pya.Shapes.STexts)]
        for shape in texts:
            shapes.erase(shape)

# Cell outlines, macro pins on M4 and the grid on M5 to M7
for source_spec, frame, fill, dither in (("235/0@1", 0x3a5a95, 0x3a5a95, 1),
                                         ("50/0@1", 0xc08020, 0xc08020, 1), ("60/0@1", 0x20a040, 0x20a040, 1),
                                         ("70/0@1", 0xc02020, 0xc02020, 1)):
    props = pya.LayerPropertiesNode()
    props.source = source_spec
    props.frame_color = frame
    props.fill_color = fill
    props.dither_pattern = dither
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()
view.save_image(target, 2400, 620)
print(f"layout_png: wrote {target}")
