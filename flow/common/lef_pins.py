import re

LAYER = re.compile(r"\s*LAYER (\S+) ;")
RECT = re.compile(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;")


def pin_shapes(text):
    """The rectangles of one pin's body as (layer, x0, y0, x1, y1), the layer
    None for a rectangle before any LAYER line."""
    shapes = []
    layer = None
    for line in text.splitlines():
        found = LAYER.match(line)
        if found:
            layer = found.group(1)
            continue
        found = RECT.match(line)
        if found:
            shapes.append((layer, *(float(value) for value in found.groups())))
    return shapes
