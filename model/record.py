H264 = 0
HEVC = 1
VP9 = 2

# name, lsb, width of the unpacked info vector
INFO_FIELDS = (
    ("intra", 0, 1),
    ("skip", 1, 1),
    ("pred_mode", 2, 6),
    ("depth", 8, 2),
    ("tx_size", 10, 2),
    ("cbf", 12, 3),
    ("qp", 15, 8),
    ("inter_dir", 23, 2),
    ("ref0", 25, 4),
    ("ref1", 29, 4),
    ("mv0_x", 33, 16),
    ("mv0_y", 49, 16),
    ("mv1_x", 65, 16),
    ("mv1_y", 81, 16),
)
INFO_BITS = 97
RECORD_BITS = 96

# name, kept bits, signed, record lsb, record slot width
LAYOUT = {
    H264: (
        ("intra", 1, False, 0, 1),
        ("skip", 1, False, 1, 1),
        ("pred_mode", 4, False, 2, 4),
        ("depth", 2, False, 8, 2),
        ("tx_size", 1, False, 10, 1),
        ("cbf", 3, False, 12, 3),
        ("inter_dir", 2, False, 15, 2),
        ("qp", 6, False, 17, 6),
        ("ref0", 4, False, 23, 4),
        ("ref1", 4, False, 27, 4),
        ("mv0_x", 14, True, 32, 16),
        ("mv0_y", 12, True, 48, 16),
        ("mv1_x", 14, True, 64, 16),
        ("mv1_y", 12, True, 80, 16),
    ),
    HEVC: (
        ("intra", 1, False, 0, 1),
        ("skip", 1, False, 1, 1),
        ("pred_mode", 6, False, 2, 6),
        ("depth", 2, False, 8, 2),
        ("tx_size", 2, False, 10, 2),
        ("cbf", 3, False, 12, 3),
        ("inter_dir", 2, False, 15, 2),
        ("qp", 7, True, 17, 7),
        ("ref0", 4, False, 24, 4),
        ("ref1", 4, False, 28, 4),
        ("mv0_x", 16, True, 32, 16),
        ("mv0_y", 16, True, 48, 16),
        ("mv1_x", 16, True, 64, 16),
        ("mv1_y", 16, True, 80, 16),
    ),
    VP9: (
        ("intra", 1, False, 0, 1),
        ("skip", 1, False, 1, 1),
        ("pred_mode", 4, False, 2, 4),
        ("depth", 2, False, 8, 2),
        ("tx_size", 2, False, 10, 2),
        ("cbf", 3, False, 12, 3),
        ("inter_dir", 2, False, 15, 2),
        ("qp", 8, False, 17, 8),
        ("ref0", 2, False, 25, 2),
        ("ref1", 2, False, 27, 2),
        ("mv0_x", 16, True, 32, 16),
        ("mv0_y", 16, True, 48, 16),
        ("mv1_x", 16, True, 64, 16),
        ("mv1_y", 16, True, 80, 16),
    ),
}

_FIELD = {name: (lsb, width) for name, lsb, width in INFO_FIELDS}


def standard_of(code):
    return VP9 if code >= 2 else code


def sign_extend(value, bits, width):
    value &= (1 << bits) - 1
    if bits < width and value >> (bits - 1) & 1:
        value |= ((1 << width) - 1) ^ ((1 << bits) - 1)
    return value


def get_field(info, name):
    lsb, width = _FIELD[name]
    return info >> lsb & ((1 << width) - 1)


def make_info(**fields):
    info = 0
    for name, value in fields.items():
        lsb, width = _FIELD[name]
        info |= (value & ((1 << width) - 1)) << lsb
    return info


def pack(info, standard):
    record = 0
    for name, kept, signed, lsb, slot in LAYOUT[standard_of(standard)]:
        value = get_field(info, name) & ((1 << kept) - 1)
        if signed:
            value = sign_extend(value, kept, slot)
        record |= value << lsb
    return record


def unpack(record, standard):
    info = 0
    for name, kept, signed, lsb, slot in LAYOUT[standard_of(standard)]:
        field_lsb, width = _FIELD[name]
        value = record >> lsb & ((1 << kept) - 1)
        if signed:
            value = sign_extend(value, kept, width)
        info |= value << field_lsb
    return info


def reduce_info(info, standard):
    """The info that a query returns for a write-back of info."""
    result = 0
    for name, kept, signed, _, _ in LAYOUT[standard_of(standard)]:
        field_lsb, width = _FIELD[name]
        value = get_field(info, name) & ((1 << kept) - 1)
        if signed:
            value = sign_extend(value, kept, width)
        result |= value << field_lsb
    return result


def kept_record_mask(standard):
    mask = 0
    for _, kept, signed, lsb, slot in LAYOUT[standard_of(standard)]:
        mask |= ((1 << (slot if signed else kept)) - 1) << lsb
    return mask
