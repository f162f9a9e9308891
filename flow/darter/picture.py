import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
        os.path.join(platform, "lef", "asap7sc7p5t_28_R_1x_220121a.lef"),
        os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef")]
lefs += [os.path.abspath(path) for path in lef_files.split()]

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = lefs
config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(os.path.abspath(def_file), options, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()

# solid fills, with the wide supply layers as outlines only so that the cells below show
iterator = view.begin_layers()
while not iterator.at_end():
    layer = iterator.current().dup()
    layer.dither_pattern = 1 if any(metal in layer.source for metal in ("M8", "M9", "V8", "V7")) else 0
    layer.transparent = False
    layer.fill_brightness = -40
    layer.frame_brightness = -60
    view.set_layer_properties(iterator, layer)
    iterator.next()
view.set_config("no-stipples", "false")
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.save_image(os.path.abspath(png_file), int(width), int(height))
