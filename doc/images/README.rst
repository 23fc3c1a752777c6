Layout pictures
===============

Both pictures are generated from the release run s18. ``ixf_tile_routed.png``
comes from ``make tile-images`` on the tile's final DEF, and
``ixf_top_routed.png`` from ``make top-images IXF_TOP_STEP=6_final`` on the
top's final DEF (t48's layout built again). Each was reduced to 640 or 480 pixels and 64 colours with
ImageMagick's ``convert -resize 640x -colors 64``.
