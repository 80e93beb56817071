# ============================================================================
# layout_image.py : PNG of a placed or routed DEF
# ============================================================================
# Run as: klayout -zz -rd def_file=DEF -rd lefs="LEF ..." -rd out=PNG -r layout_image.py
# Renders the DEF with its LEF views in a headless layout view.
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lefs.split()  # noqa: F821 - set by -rd
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE (1/0)"

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, "")  # noqa: F821
view.max_hier()
view.zoom_fit()
view.save_image(out, 1000, 2000)  # noqa: F821
