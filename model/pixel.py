"""Bit-exact model of the line buffer fetch and bilinear interpolation."""

LINE_PIXELS = 1024
WINDOW_HALF = 7


def split(position, frac_bits):
    """Integer part (floor) and fraction of a fixed-point source coordinate."""
    return position >> frac_bits, position & ((1 << frac_bits) - 1)


def inside(xi, yi, row, active_rows):
    """Border and window rule for the top-left neighbour."""
    if not 0 <= xi < LINE_PIXELS:
        return False
    if not 0 <= yi < active_rows:
        return False
    return row - WINDOW_HALF <= yi <= row + WINDOW_HALF


def neighbour(image, x, y, row, active_rows):
    """Pixel value of one neighbour, 0 outside the image or the window."""
    if x >= LINE_PIXELS or y >= active_rows or y > row + WINDOW_HALF:
        return 0
    return image[y][x]


def interpolate(p00, p01, p10, p11, fx, fy, frac_bits):
    """Bilinear value rounded half up from the exact weighted sum at 2 * frac_bits."""
    one = 1 << frac_bits
    total = (p00 * (one - fx) * (one - fy) + p01 * fx * (one - fy)
             + p10 * (one - fx) * fy + p11 * fx * fy)
    return (total + (1 << (2 * frac_bits - 1))) >> (2 * frac_bits)


def sample(image, src_x, src_y, row, active_rows, frac_bits):
    """Output pixel and out-of-window flag for one source position.

    src_x and src_y are signed integers with frac_bits fractional bits,
    row is the output row and image holds the camera's input rows.
    """
    xi, fx = split(src_x, frac_bits)
    yi, fy = split(src_y, frac_bits)
    if not inside(xi, yi, row, active_rows):
        return 0, True
    p00 = image[yi][xi]
    p01 = neighbour(image, xi + 1, yi, row, active_rows)
    p10 = neighbour(image, xi, yi + 1, row, active_rows)
    p11 = neighbour(image, xi + 1, yi + 1, row, active_rows)
    return interpolate(p00, p01, p10, p11, fx, fy, frac_bits), False


def bank_location(x, y):
    """Bank index and word address of pixel (x, y) in the line buffer, and its byte lane."""
    word = x >> 3
    bank = ((y & 1) << 1) | (word & 1)
    address = (((y >> 1) & 7) << 6) | (word >> 1)
    return bank, address, x & 7
