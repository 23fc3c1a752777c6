Layout pictures
===============

``ixf_tile_routed.png`` comes from ``make tile-images`` on the tile's
final DEF of run s20. ``ixf_top_routed.png`` comes from ``make
top-images IXF_TOP_STEP=6_final`` on the top's final DEF of t76, which is
byte for byte that of run s20 (commit 294cbd6). Each was reduced to 640 or 480 pixels and 64 colours with
ImageMagick's ``convert -resize 640x -colors 64``.
