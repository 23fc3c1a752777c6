# laypnr's own settings for the top's repairs. The floorplan hook
# (flow/ixf_top/post_floorplan.tcl) sources this file, and the database keeps
# the settings for every later step of the flow and for the ECO.

# No limit of the specification asks for the repairs' cures of nets that
# switching neighbours could disturb: sharper edges into the tiles and the
# SRAMs than their slew limit, and stronger nets ahead of reset pins. Each
# cure is a buffer, and in the spine's rows they were about 1,300 of the
# 6,882 buffers of the design repair after placement (run t89 against t91).
# With them the spine's global routing ended 1,413 tracks over its
# capacity, with 68 gcell edges short of tracks (t88); without them, 13
# tracks and none short (t91).
set_signoff_parts -noise_cures 0
