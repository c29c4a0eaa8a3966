# Tile feed over every M6 supply pin: no power.sources, so the drop
# analysis feeds each net over all of its pin shapes
