import sys
import klayout.db as db
import klayout.lay as lay

platform = "/opt/orfs/flow/platforms/asap7"
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [
    platform + "/lef/asap7_tech_1x_201209.lef",
    platform + "/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    platform + "/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    platform + "/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    platform + "/lef/fakeram_256x128.lef",
    platform + "/lef/fakeregfile_64x64.lef",
]
lefdef.produce_routing = False
lefdef.produce_special_routing = False
view = lay.LayoutView()
view.load_layout(sys.argv[1], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(sys.argv[2], 600, 600)
