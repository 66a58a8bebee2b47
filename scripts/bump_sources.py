PITCH = 50.0
PAD = 16.0
STRAP_WIDTH = 1.6
# M9 straps of each rail every M9_PITCH um, as flow/top_grid.tcl draws them
M9_PITCH = 5.0
STRAP_BOTTOM = 2.151
STRAP_TOP = 177.129
DIE_WIDTH = 135.918
DIE_HEIGHT = 179.28
# flow/top_grid.tcl keeps the straps inside the core
CORE_WEST = 2.16
CORE_EAST = 133.758

# first bump of each rail, centred on one of its M9 straps
RAILS = {"VDD": (16.66, 25.0), "VSS": (29.16, 50.0)}


def points(first_x, first_y):
    """Three points, 6 um apart, on every strap of the rail that lies wholly under a pad."""
    found = []
    x = first_x
    while x < DIE_WIDTH:
        straps = []
        k = -int(PAD // M9_PITCH)
        while k * M9_PITCH <= PAD:
            strap = x + k * M9_PITCH
            if abs(strap - x) + STRAP_WIDTH / 2 <= PAD / 2 and CORE_WEST + STRAP_WIDTH / 2 <= strap <= CORE_EAST - STRAP_WIDTH / 2:
                straps.append(strap)
            k += 1
        y = first_y
        while y < DIE_HEIGHT:
            for strap in straps:
                for offset in (-PAD * 3 / 8, 0.0, PAD * 3 / 8):
                    along = y + offset
                    if STRAP_BOTTOM <= along <= STRAP_TOP:
                        found.append((round(strap, 3), round(along, 3)))
            y += PITCH
        x += PITCH
    return found


for rail, (first_x, first_y) in RAILS.items():
    items = ", ".join(f'["M9", {x}, {y}]' for x, y in points(first_x, first_y))
    print(f"sources.{rail} = [{items}]")
