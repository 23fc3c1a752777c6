Layout pictures
===============

``ixf_tile_routed.png`` comes from ``make tile-images`` on the tile's
final DEF of run t105, and ``ixf_top_routed.png`` from ``make top-images
IXF_TOP_STEP=6_final`` on the top's final DEF of run t110, both judged by
run s29. Each was reduced to 640 or 480 pixels and 64 colours with
ImageMagick's ``convert -resize 640x -colors 64``.
