"""Geometry shared by the DEF readers: placement orientations, rectangles of RECT and POLYGON statements, and the
shapes of a via that a VIARULE generates"""

# An orientation as a map of a cell's own coordinates
ORIENTS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}


def shape_rectangle(words, position):
    """The layer and bounding box of a RECT or POLYGON whose layer name stands at position, and the position of the
    '+' or ';' after it; a box that is not whole raises ValueError."""
    layer = words[position]
    position += 1
    if words[position] == "+" and words[position + 1] == "MASK":
        position += 3
    end = position
    while words[end] not in ("+", ";"):
        end += 1
    numbers = [int(word) for word in words[position:end] if word not in ("(", ")")]
    if len(numbers) < 4 or len(numbers) % 2:
        raise ValueError("unreadable rectangle or polygon")
    xs, ys = numbers[0::2], numbers[1::2]
    return layer, (min(xs), min(ys), max(xs), max(ys)), end


def generated_via_shapes(fields):
    """Cut, bottom and top rectangles as (layer, (x0, y0, x1, y1)) about the via's origin, in DEF units. fields maps
    each keyword of the via's statement to its values; a missing keyword or a cut pattern raises ValueError."""
    for keyword in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"):
        if keyword not in fields:
            raise ValueError(f"VIARULE without {keyword}")
    if "PATTERN" in fields:
        raise ValueError("PATTERN is not handled")
    cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
    bottom, cut, top = fields["LAYERS"]
    space_x, space_y = (int(value) for value in fields["CUTSPACING"])
    bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"])
    rows, columns = (int(value) for value in fields.get("ROWCOL", ("1", "1")))
    origin_x, origin_y = (int(value) for value in fields.get("ORIGIN", ("0", "0")))
    offsets = [int(value) for value in fields.get("OFFSET", ("0", "0", "0", "0"))]
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    left, low = origin_x - width / 2, origin_y - height / 2
    shapes = []
    for row in range(rows):
        for column in range(columns):
            x = left + column * (cut_x + space_x)
            y = low + row * (cut_y + space_y)
            shapes.append((cut, (x, y, x + cut_x, y + cut_y)))
    shapes.append((bottom, (left - bottom_x + offsets[0], low - bottom_y + offsets[1],
                            left + width + bottom_x + offsets[0], low + height + bottom_y + offsets[1])))
    shapes.append((top, (left - top_x + offsets[2], low - top_y + offsets[3],
                         left + width + top_x + offsets[2], low + height + top_y + offsets[3])))
    return shapes
