LEFT = 0
ABOVE = 1
ABOVE_RIGHT = 2

CTU_BLOCKS = {0: 4, 1: 8, 2: 16, 3: 16}


def ctu_blocks(size_code):
    return CTU_BLOCKS[size_code & 3]


def zscan(bx, by):
    order = 0
    for bit in range(4):
        order |= (bx >> bit & 1) << (2 * bit)
        order |= (by >> bit & 1) << (2 * bit + 1)
    return order


def available(bx, by, blocks, x0, width, usable):
    """Availability bits (left, above, above-right) of a query of (bx, by)."""
    bx %= blocks
    by %= blocks
    use_left = bool(usable >> LEFT & 1)
    use_above = bool(usable >> ABOVE & 1)
    use_above_right = bool(usable >> ABOVE_RIGHT & 1)

    if bx > 0:
        left = True
    else:
        left = x0 > 0 and use_left

    # an unread column never holds a record
    if by > 0:
        above = True
    else:
        above = use_above and x0 + bx < width

    if by > 0:
        above_right = bx + 1 < blocks and zscan(bx + 1, by - 1) < zscan(bx, by)
    elif bx + 1 < blocks:
        above_right = use_above
    else:
        above_right = use_above_right
    above_right = above_right and x0 + bx + 1 < width

    return left, above, above_right


def avail_bits(bx, by, blocks, x0, width, usable):
    left, above, above_right = available(bx, by, blocks, x0, width, usable)
    return int(left) | int(above) << 1 | int(above_right) << 2


def usable_bits(column, row, ctu_columns, region):
    """Usable bits of the CTU at (column, row) from a map of slice or tile regions.

    region(column, row) returns a label that two CTUs share when they are in
    the same slice and the same tile.
    """
    here = region(column, row)
    bits = 0
    if column > 0 and region(column - 1, row) == here:
        bits |= 1 << LEFT
    if row > 0 and region(column, row - 1) == here:
        bits |= 1 << ABOVE
    if row > 0 and column + 1 < ctu_columns and region(column + 1, row - 1) == here:
        bits |= 1 << ABOVE_RIGHT
    return bits


def slice_region(ctu_columns, slice_starts, tile_columns=()):
    """Region labels for raster-order slices and vertical tile boundaries.

    slice_starts lists the CTU index at which each slice begins, tile_columns
    the CTU columns at which a new tile column begins.
    """
    starts = sorted(slice_starts)

    def region(column, row):
        index = row * ctu_columns + column
        slice_id = sum(1 for start in starts if start <= index)
        tile_id = sum(1 for start in tile_columns if start <= column)
        return slice_id, tile_id

    return region
