"""VESA DSC 1.2a slice codec for the Alfonsino profile (RGB 4:4:4, 8 bpc, 8 bpp).

API (stable, used by the testbench generator):
    Pps                                  picture parameter set fields, standard names
    recommended_pps(**overrides) -> Pps  profile PPS with the standard's 8 bpc / 8 bpp values
    pps_pack(pps) -> bytes               128-byte PPS in the standard's layout
    pps_unpack(data) -> Pps              inverse of pps_pack
    rgb_to_ycocg(r, g, b) -> (y, co, cg) YCoCg-R, chroma offset by 1 << bpc
    ycocg_to_rgb(y, co, cg) -> (r, g, b) inverse with clamping
    line_store_value(value, component, pps) -> int   value kept at line_buf_depth
    SliceDecoder(pps, words)             per-group decoder, .step() -> GroupOutput
    decode_slice(pps, words) -> SliceResult          rgb[y][x], ycc[y][x], groups, stats
    encode_slice(pps, rgb, ich_entry="first") -> EncodedSlice   bytes, words, stats (rgb: rows of (r, g, b));
                                         ich_entry "last" names the last of equal history entries
    slice_words(data) -> list[int]       slice bytes as 32-bit rate-buffer words, byte 4i in [7:0]
    encode_picture(pps, frame) -> dict   {(slice_row, column): EncodedSlice}
    decode_picture(pps, slices, frame=None) -> frame    frame[y][x] = (r, g, b)

PPS fields read by the decoder: bits_per_component, line_buf_depth, convert_rgb,
block_pred_enable, bits_per_pixel, pic_width, slice_width, slice_height, chunk_size,
initial_xmit_delay, initial_scale_value, scale_increment_interval,
scale_decrement_interval, first_line_bpg_offset, nfl_bpg_offset, slice_bpg_offset,
initial_offset, final_offset, flatness_min_qp, flatness_max_qp, rc_model_size,
rc_edge_factor, rc_quant_incr_limit0, rc_quant_incr_limit1, rc_tgt_offset_hi,
rc_tgt_offset_lo, rc_buf_thresh, rc_range_parameters, second_line_bpg_offset,
nsl_bpg_offset, second_line_offset_adj. The rest (version, identifier, pic_height,
initial_dec_delay, vbr_enable, simple_422, native_422, native_420) is carried but
decoding is only defined for the profile. Values that the standard fixes outside the
PPS: mux_word_size 48, flatness_det_thresh 2, very_flat_qp 1, somewhat_flat_qp_delta 4,
somewhat_flat_qp_thresh 7.
"""

from dataclasses import dataclass, field, replace

# CONSTANTS

QUANT_DIVISOR = [1 << i for i in range(17)]
QUANT_OFFSET = [0] + [(1 << (i - 1)) - 1 for i in range(1, 17)]

# VESA DSC 1.2a, 6.8.6: QP to quantization level for 8 bpc
QLEVEL_LUMA_8BPC = [0, 0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 5, 6, 7]
QLEVEL_CHROMA_8BPC = [0, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6, 7, 8, 8, 8]

RC_BUF_THRESH = [896, 1792, 2688, 3584, 4480, 5376, 6272, 6720, 7168, 7616, 7744, 7872, 8000, 8064]

# VESA DSC 1.2a, annex E: recommended ranges for 4:4:4, 8 bpc, 8 bpp (min_qp, max_qp, bpg_offset)
RC_RANGES_8BPC_8BPP = [
    (0, 4, 2), (0, 4, 0), (1, 5, 0), (1, 6, -2), (3, 7, -4), (3, 7, -6), (3, 7, -8),
    (3, 8, -8), (3, 9, -8), (3, 10, -10), (5, 10, -10), (5, 11, -12), (5, 11, -12),
    (9, 12, -12), (12, 13, -12),
]

PIXELS_PER_GROUP = 3
GROUPS_PER_SUPERGROUP = 4
ICH_SIZE = 32
ICH_BITS = 5
ICH_PIXELS_ABOVE = 7
ICH_LAMBDA = 4
BP_EDGE_COUNT = 3
BP_EDGE_STRENGTH = 32
OVERFLOW_AVOID_THRESHOLD = -172
MUX_WORD_SIZE = 48
FLATNESS_DET_THRESH = 2
VERY_FLAT_QP = 1
SOMEWHAT_FLAT_QP_DELTA = 4
SOMEWHAT_FLAT_QP_THRESH = 7

PRED_MMAP = 0
PRED_LEFT = 1
# a block prediction is coded as its vector magnitude, 3 to 10


# PICTURE PARAMETER SET

@dataclass
class Pps:
    dsc_version_major: int = 1
    dsc_version_minor: int = 2
    pps_identifier: int = 0
    bits_per_component: int = 8
    line_buf_depth: int = 8
    block_pred_enable: int = 1
    convert_rgb: int = 1
    simple_422: int = 0
    vbr_enable: int = 0
    bits_per_pixel: int = 128
    pic_height: int = 192
    pic_width: int = 240
    slice_height: int = 16
    slice_width: int = 120
    chunk_size: int = 120
    initial_xmit_delay: int = 512
    initial_dec_delay: int = 0
    initial_scale_value: int = 0
    scale_increment_interval: int = 0
    scale_decrement_interval: int = 0
    first_line_bpg_offset: int = 12
    nfl_bpg_offset: int = 0
    slice_bpg_offset: int = 0
    initial_offset: int = 6144
    final_offset: int = 0
    flatness_min_qp: int = 3
    flatness_max_qp: int = 12
    rc_model_size: int = 8192
    rc_edge_factor: int = 6
    rc_quant_incr_limit0: int = 11
    rc_quant_incr_limit1: int = 11
    rc_tgt_offset_hi: int = 3
    rc_tgt_offset_lo: int = 3
    rc_buf_thresh: list = field(default_factory=lambda: list(RC_BUF_THRESH))
    rc_range_parameters: list = field(default_factory=lambda: list(RC_RANGES_8BPC_8BPP))
    native_422: int = 0
    native_420: int = 0
    second_line_bpg_offset: int = 0
    nsl_bpg_offset: int = 0
    second_line_offset_adj: int = 0


def _ceil_div(a, b):
    return -(-a // b)


def recommended_pps(**overrides):
    """Profile PPS with the derived rate-control fields computed as the standard recommends
    (VESA DSC 1.2a, annex E, and its formulas for the derived PPS fields)."""
    pps = replace(Pps(), **overrides)
    bpc = pps.bits_per_component
    groups_per_line = _ceil_div(pps.slice_width, PIXELS_PER_GROUP)
    pps.chunk_size = _ceil_div(pps.slice_width * pps.bits_per_pixel, 8 * 16)

    # mux overhead that the final offset must leave room for
    extra_mux_bits = 3 * (MUX_WORD_SIZE + (4 * bpc + 4) - 2)
    slice_bits = 8 * pps.chunk_size * pps.slice_height
    while extra_mux_bits > 0 and (slice_bits - extra_mux_bits) % MUX_WORD_SIZE:
        extra_mux_bits -= 1

    pps.initial_scale_value = 8 * pps.rc_model_size // (pps.rc_model_size - pps.initial_offset)
    if groups_per_line < pps.initial_scale_value - 8:
        pps.initial_scale_value = groups_per_line + 8
    if pps.initial_scale_value > 8:
        pps.scale_decrement_interval = groups_per_line // (pps.initial_scale_value - 8)
    else:
        pps.scale_decrement_interval = 4095
    pps.final_offset = (pps.rc_model_size
                        - (pps.initial_xmit_delay * pps.bits_per_pixel + 8) // 16
                        + extra_mux_bits)
    final_scale = 8 * pps.rc_model_size // (pps.rc_model_size - pps.final_offset)
    if pps.slice_height > 1:
        pps.nfl_bpg_offset = _ceil_div(pps.first_line_bpg_offset << 11, pps.slice_height - 1)
    else:
        pps.nfl_bpg_offset = 0
    groups_total = groups_per_line * pps.slice_height
    pps.slice_bpg_offset = _ceil_div((pps.rc_model_size - pps.initial_offset + extra_mux_bits) << 11,
                                     groups_total)
    if final_scale > 9:
        pps.scale_increment_interval = ((pps.final_offset << 11)
                                        // ((pps.nfl_bpg_offset + pps.slice_bpg_offset) * (final_scale - 9)))
    else:
        pps.scale_increment_interval = 0

    rbs_min = (pps.rc_model_size - pps.initial_offset
               + _ceil_div(pps.initial_xmit_delay * pps.bits_per_pixel, 16)
               + groups_per_line * pps.first_line_bpg_offset)
    hrd_delay = _ceil_div(rbs_min * 16, pps.bits_per_pixel)
    pps.initial_dec_delay = hrd_delay - pps.initial_xmit_delay
    return pps


def pps_pack(pps):
    """128 bytes in the layout of VESA DSC 1.2a, section 4, Table 4-1 (two-byte fields big-endian)."""
    data = bytearray(128)

    def put16(offset, value):
        data[offset] = (value >> 8) & 0xFF
        data[offset + 1] = value & 0xFF

    data[0] = (pps.dsc_version_major << 4) | pps.dsc_version_minor
    data[1] = pps.pps_identifier
    data[3] = (pps.bits_per_component << 4) | (pps.line_buf_depth & 0xF)
    data[4] = ((pps.block_pred_enable << 5) | (pps.convert_rgb << 4) | (pps.simple_422 << 3)
               | (pps.vbr_enable << 2) | ((pps.bits_per_pixel >> 8) & 0x3))
    data[5] = pps.bits_per_pixel & 0xFF
    put16(6, pps.pic_height)
    put16(8, pps.pic_width)
    put16(10, pps.slice_height)
    put16(12, pps.slice_width)
    put16(14, pps.chunk_size)
    data[16] = (pps.initial_xmit_delay >> 8) & 0x3
    data[17] = pps.initial_xmit_delay & 0xFF
    put16(18, pps.initial_dec_delay)
    data[21] = pps.initial_scale_value & 0x3F
    put16(22, pps.scale_increment_interval)
    data[24] = (pps.scale_decrement_interval >> 8) & 0xF
    data[25] = pps.scale_decrement_interval & 0xFF
    data[27] = pps.first_line_bpg_offset & 0x1F
    put16(28, pps.nfl_bpg_offset)
    put16(30, pps.slice_bpg_offset)
    put16(32, pps.initial_offset)
    put16(34, pps.final_offset)
    data[36] = pps.flatness_min_qp & 0x1F
    data[37] = pps.flatness_max_qp & 0x1F
    put16(38, pps.rc_model_size)
    data[40] = pps.rc_edge_factor & 0xF
    data[41] = pps.rc_quant_incr_limit0 & 0x1F
    data[42] = pps.rc_quant_incr_limit1 & 0x1F
    data[43] = (pps.rc_tgt_offset_hi << 4) | (pps.rc_tgt_offset_lo & 0xF)
    for i, thresh in enumerate(pps.rc_buf_thresh):
        data[44 + i] = thresh >> 6
    for i, (min_qp, max_qp, offset) in enumerate(pps.rc_range_parameters):
        put16(58 + 2 * i, (min_qp << 11) | (max_qp << 6) | (offset & 0x3F))
    data[88] = (pps.native_420 << 1) | pps.native_422
    data[89] = pps.second_line_bpg_offset & 0x1F
    put16(90, pps.nsl_bpg_offset)
    put16(92, pps.second_line_offset_adj)
    return bytes(data)


def pps_unpack(data):
    if len(data) != 128:
        raise ValueError("a PPS is 128 bytes")

    def get16(offset):
        return (data[offset] << 8) | data[offset + 1]

    ranges = []
    for i in range(15):
        word = get16(58 + 2 * i)
        offset = word & 0x3F
        if offset & 0x20:
            offset -= 64
        ranges.append(((word >> 11) & 0x1F, (word >> 6) & 0x1F, offset))
    return Pps(
        dsc_version_major=data[0] >> 4,
        dsc_version_minor=data[0] & 0xF,
        pps_identifier=data[1],
        bits_per_component=data[3] >> 4,
        line_buf_depth=data[3] & 0xF,
        block_pred_enable=(data[4] >> 5) & 1,
        convert_rgb=(data[4] >> 4) & 1,
        simple_422=(data[4] >> 3) & 1,
        vbr_enable=(data[4] >> 2) & 1,
        bits_per_pixel=((data[4] & 0x3) << 8) | data[5],
        pic_height=get16(6),
        pic_width=get16(8),
        slice_height=get16(10),
        slice_width=get16(12),
        chunk_size=get16(14),
        initial_xmit_delay=((data[16] & 0x3) << 8) | data[17],
        initial_dec_delay=get16(18),
        initial_scale_value=data[21] & 0x3F,
        scale_increment_interval=get16(22),
        scale_decrement_interval=((data[24] & 0xF) << 8) | data[25],
        first_line_bpg_offset=data[27] & 0x1F,
        nfl_bpg_offset=get16(28),
        slice_bpg_offset=get16(30),
        initial_offset=get16(32),
        final_offset=get16(34),
        flatness_min_qp=data[36] & 0x1F,
        flatness_max_qp=data[37] & 0x1F,
        rc_model_size=get16(38),
        rc_edge_factor=data[40] & 0xF,
        rc_quant_incr_limit0=data[41] & 0x1F,
        rc_quant_incr_limit1=data[42] & 0x1F,
        rc_tgt_offset_hi=data[43] >> 4,
        rc_tgt_offset_lo=data[43] & 0xF,
        rc_buf_thresh=[data[44 + i] << 6 for i in range(14)],
        rc_range_parameters=ranges,
        native_422=data[88] & 1,
        native_420=(data[88] >> 1) & 1,
        second_line_bpg_offset=data[89] & 0x1F,
        nsl_bpg_offset=get16(90),
        second_line_offset_adj=get16(92),
    )


# COLOR SPACE AND LINE STORE

def rgb_to_ycocg(r, g, b, bpc=8):
    co = r - b
    t = b + (co >> 1)
    cg = g - t
    y = t + (cg >> 1)
    return y, co + (1 << bpc), cg + (1 << bpc)


def ycocg_clamps(y, co, cg, bpc=8):
    """True when ycocg_to_rgb has to clamp this sample."""
    co -= 1 << bpc
    cg -= 1 << bpc
    t = y - (cg >> 1)
    g = cg + t
    b = t - (co >> 1)
    r = co + b
    top = (1 << bpc) - 1
    return not (0 <= r <= top and 0 <= g <= top and 0 <= b <= top)


def ycocg_to_rgb(y, co, cg, bpc=8):
    """Inverse YCoCg-R. Lossy reconstruction can leave the cube, so every output is
    clamped (VESA DSC 1.2a, color space conversion)."""
    co -= 1 << bpc
    cg -= 1 << bpc
    t = y - (cg >> 1)
    g = cg + t
    b = t - (co >> 1)
    r = co + b
    top = (1 << bpc) - 1
    return (min(max(r, 0), top), min(max(g, 0), top), min(max(b, 0), top))


def component_depths(pps):
    bpc = pps.bits_per_component
    chroma = bpc + 1 if pps.convert_rgb else bpc
    return (bpc, chroma, chroma)


def line_store_value(value, component, pps):
    """Rounds a reconstructed sample to line_buf_depth bits (VESA DSC 1.2a, section 6.3).
    The result is what the line store holds; prediction uses it shifted back up."""
    shift = max(component_depths(pps)[component] - pps.line_buf_depth, 0)
    rounding = (1 << (shift - 1)) if shift else 0
    return min((value + rounding) >> shift, (1 << pps.line_buf_depth) - 1)


def residual_size(value):
    """Bits of the two's complement code of a quantized residual (0 for zero)."""
    if value == 0:
        return 0
    if value > 0:
        return value.bit_length() + 1
    return (-value - 1).bit_length() + 1


def quantize(error, qlevel):
    if error > 0:
        return (error + QUANT_OFFSET[qlevel]) >> qlevel
    return -((QUANT_OFFSET[qlevel] - error) >> qlevel)


def _clamp(value, low, high):
    return low if value < low else high if value > high else value


# SHARED SLICE STATE

class _SliceCore:
    """State and group-level rules common to encoder and decoder. One instance codes
    one slice, starting from the standard's initial state."""

    def __init__(self, pps):
        if pps.slice_width % PIXELS_PER_GROUP:
            raise ValueError("slice_width must be a multiple of 3 in this model")
        self.pps = pps
        self.width = pps.slice_width
        self.groups_per_line = pps.slice_width // PIXELS_PER_GROUP
        self.groups_total = self.groups_per_line * pps.slice_height
        self.depth = component_depths(pps)
        self.max_value = [(1 << d) - 1 for d in self.depth]
        self.midvalue = [1 << (d - 1) for d in self.depth]
        self.lb_shift = [max(d - pps.line_buf_depth, 0) for d in self.depth]
        bpc = pps.bits_per_component
        self.max_se_size = [4 * bpc + 4, 4 * (bpc + pps.convert_rgb), 4 * (bpc + pps.convert_rgb)]
        self.max_qp = 2 * bpc - 1
        self.ich_reset_each_line = pps.slice_width != pps.pic_width
        self.qlevel_table = [[QLEVEL_LUMA_8BPC[qp] if c == 0 else QLEVEL_CHROMA_8BPC[qp]
                              for qp in range(16)] for c in range(3)]

        # position
        self.group = 0
        self.line = 0

        # rate control (VESA DSC 1.2a, section 6.8)
        self.buffer_fullness = 0
        self.rc_xform_offset = pps.initial_offset + pps.second_line_offset_adj
        self.throttle_frac = 0
        self.current_scale = 0
        self.scale_adjust_counter = 0
        self.scale_increment_start = 0
        self.rc_offset_clamp_enable = 0
        self.second_offset_applied = 0
        self.st_qp = 0
        self.prev_qp = 0
        self.master_qp = 0
        self.prev_master_qp = 0
        self.prev_range = 0
        self.rc_size_group = 0
        self.coded_group_size = 0
        self.pixel_count = 0
        self.prev_pixel_count = 0
        self.bpg_frac_accum = 0
        self.bits_chunk = 0
        self.chunk_pixel_times = 0
        self.bit_save_mode = 0
        self.mpp_state = 0
        self.bpg_offset = 0
        self.rc_model_overflow = 0

        # entropy coding
        self.predicted_size = [0, 0, 0]
        self.rc_size_unit = [0, 0, 0]
        self.ich_selected = 0
        self.prev_ich_selected = 0
        self.midpoint = [0, 0, 0]
        self.first_flat = -1
        self.prev_first_flat = -1
        self.flatness_type = 0
        self.orig_is_flat = 0

        # reconstruction
        self.current = [[0] * self.width for _ in range(3)]
        self.previous = [[0] * self.width for _ in range(3)]      # line store values
        self.previous_full = [[0] * self.width for _ in range(3)]  # shifted back to sample depth
        self.left_recon = [0, 0, 0]

        # indexed color history, entry 0 most recent
        self.ich_pixels = [tuple(self.midvalue) for _ in range(ICH_SIZE)]
        self.ich_valid = [False] * ICH_SIZE

        # block prediction search over the previous line
        self.bp_count = 0
        self.last_edge_count = 10
        self.edge_detected = 0
        self.pred_err = [[0] * 10 for _ in range(3)]
        self.last_err = [[[0] * 10 for _ in range(3)] for _ in range(3)]

    # QUANTIZATION

    def qlevel(self, qp, component):
        return self.qlevel_table[component][qp]

    def max_residual_size(self, component, qp):
        return self.depth[component] - self.qlevel(qp, component)

    def adjusted_predicted_size(self, unit):
        """Size prediction corrected for the QP change (VESA DSC 1.2a, entropy coding, DSU-VLC)."""
        size = (self.predicted_size[unit] + self.qlevel(self.prev_master_qp, unit)
                - self.qlevel(self.master_qp, unit))
        return _clamp(size, 0, self.max_residual_size(unit, self.master_qp) - 1)

    def flatness_info_sent(self, qp):
        return self.pps.flatness_min_qp <= qp <= self.pps.flatness_max_qp

    # PREDICTION

    def midpoint_value(self, component, qlevel):
        """MPP predictor (VESA DSC 1.2a, section 6.4.3)."""
        return self.midvalue[component] + (self.left_recon[component] & ((1 << qlevel) - 1))

    def _above(self, component, x):
        return self.previous_full[component][_clamp(x, 0, self.width - 1)]

    def predict(self, component, x0, index, kind, qlevel, residuals):
        """P-mode predictor of pixel x0 + index for MMAP, first-line LEFT or BP."""
        current = self.current[component]
        if kind >= 3:
            x = x0 + index - kind
            return current[x] if x >= 0 else self.midvalue[component]

        a = current[x0 - 1] if x0 > 0 else self.midvalue[component]
        divisor = QUANT_DIVISOR[qlevel]
        if kind == PRED_LEFT:
            if index == 0:
                return a
            step = residuals[0] if index == 1 else residuals[0] + residuals[1]
            return _clamp(a + step * divisor, 0, self.max_value[component])

        # MMAP (VESA DSC 1.2a, section 6.4.1)
        above = self._above
        c = above(component, x0 - 1)
        b = above(component, x0)
        d = above(component, x0 + 1)
        e = above(component, x0 + 2)
        half = divisor >> 1
        filt_c = (above(component, x0 - 2) + 2 * c + b + 2) >> 2
        filt_b = (c + 2 * b + d + 2) >> 2
        filt_d = (b + 2 * d + e + 2) >> 2
        filt_e = (d + 2 * e + above(component, x0 + 3) + 2) >> 2
        blend_c = c + _clamp(filt_c - c, -half, half)
        blend_b = b + _clamp(filt_b - b, -half, half)
        blend_d = d + _clamp(filt_d - d, -half, half)
        blend_e = e + _clamp(filt_e - e, -half, half)
        # The sample above-left of the first group lies outside the slice and takes a.
        if x0 == 0:
            blend_c = a
        if index == 0:
            return _clamp(a + blend_b - blend_c, min(a, blend_b), max(a, blend_b))
        if index == 1:
            return _clamp(a + blend_d - blend_c + residuals[0] * divisor,
                          min(a, blend_b, blend_d), max(a, blend_b, blend_d))
        return _clamp(a + blend_e - blend_c + (residuals[0] + residuals[1]) * divisor,
                      min(a, blend_b, blend_d, blend_e), max(a, blend_b, blend_d, blend_e))

    def bp_search_group(self, group_in_line):
        """Block prediction search on group group_in_line of the previous line's line-store
        values. Returns the predictor for the same group of the current line: PRED_MMAP or
        a BP vector magnitude 3..10 (VESA DSC 1.2a, section 6.4.4)."""
        x0 = PIXELS_PER_GROUP * group_in_line
        if x0 == 0:
            self.bp_count = 0
            self.last_edge_count = 10
            self.last_err = [[[0] * 10 for _ in range(3)] for _ in range(3)]
        slot = group_in_line % 3
        edge_threshold = BP_EDGE_STRENGTH << (self.pps.bits_per_component - 8)
        for index in range(3):
            x = x0 + index
            for component in range(3):
                line = self.previous_full[component]
                sample = line[x]
                if x > 0:
                    jump = abs(sample - line[x - 1])
                else:
                    jump = abs(sample - self.midvalue[component])
                if component == 0:
                    self.edge_detected = 0
                if jump > edge_threshold:
                    self.edge_detected = 1
                if component == 2:
                    self.last_edge_count = 0 if self.edge_detected else self.last_edge_count + 1

                shift = self.depth[component] - 7
                errors = self.pred_err[component]
                for candidate in (0, 2, 3, 4, 5, 6, 7, 8, 9):
                    if index == 0:
                        errors[candidate] = 0
                    if x > candidate:
                        reference = line[x - 1 - candidate]
                    else:
                        reference = self.midvalue[component]
                    errors[candidate] += min(abs(sample - reference) >> shift, 63)
                if index == 2:
                    self.last_err[component][slot] = list(errors)

        sads = [0] * 10
        for candidate in (0, 2, 3, 4, 5, 6, 7, 8, 9):
            total = 0
            for block in range(3):
                total += min(511, self.last_err[0][block][candidate]
                             + self.last_err[1][block][candidate]
                             + self.last_err[2][block][candidate])
            sads[candidate] = total >> 3

        # vector -1 stands in for MMAP, ties keep the shorter vector
        best_error = sads[0]
        best = PRED_MMAP
        for candidate in range(2, 10):
            if best_error > sads[candidate]:
                best_error = sads[candidate]
                best = candidate + 1
        if self.pps.block_pred_enable and x0 + 2 >= 9:
            self.bp_count = self.bp_count + 1 if best != PRED_MMAP else 0
        if self.bp_count >= 3 and self.last_edge_count < BP_EDGE_COUNT:
            return best
        return PRED_MMAP

    # INDEXED COLOR HISTORY

    def ich_lookup(self, entry, x0):
        """Entries 25..31 of a non-first line are the seven line-store pixels above the
        group centre (VESA DSC 1.2a, section 6.5, indexed color history)."""
        reserved = ICH_SIZE - ICH_PIXELS_ABOVE
        if self.line > 0 and entry >= reserved:
            centre = _clamp(x0 + 1, ICH_PIXELS_ABOVE // 2, self.width - 1 - ICH_PIXELS_ABOVE // 2)
            x = centre + entry - reserved - ICH_PIXELS_ABOVE // 2
            return (self.previous_full[0][x], self.previous_full[1][x], self.previous_full[2][x])
        return self.ich_pixels[entry]

    def ich_reset(self):
        self.ich_valid = [False] * ICH_SIZE

    def ich_insert(self, pixel, group_was_ich):
        """Moves a reconstructed pixel to the front of the history (VESA DSC 1.2a, section
        6.5.2). For an ICH-coded group the pixel's value is searched among entries 0 to 24
        (0 to 31 on the first line) and the first equal entry is removed, whichever entry
        the group named. Other pixels, and ICH pixels with no equal entry, take the first
        free entry or drop the last one."""
        reserved = ICH_SIZE if self.line == 0 else ICH_SIZE - ICH_PIXELS_ABOVE
        location = reserved - 1
        for j in range(reserved):
            if not self.ich_valid[j]:
                location = j
                break
            if group_was_ich and self.ich_pixels[j] == pixel:
                location = j
                break
        del self.ich_pixels[location]
        self.ich_pixels.insert(0, pixel)
        self.ich_valid[location] = True
        self.ich_valid[0] = True

    # RATE CONTROL

    def _remove_pixel_bits(self):
        pps = self.pps
        self.bpg_frac_accum += pps.bits_per_pixel & 0xF
        bits = (pps.bits_per_pixel >> 4) + (self.bpg_frac_accum >> 4)
        self.buffer_fullness -= bits
        self.bits_chunk += bits
        self.bpg_frac_accum &= 0xF
        self.chunk_pixel_times += 1
        if self.chunk_pixel_times >= self.width:
            self.buffer_fullness -= pps.chunk_size * 8 - self.bits_chunk
            self.bpg_frac_accum = 0
            self.bits_chunk = 0
            self.chunk_pixel_times = 0

    def flatness_qp_adjust(self, group_in_line):
        """QP override for flat groups and at the end of every line (VESA DSC 1.2a, 6.8.5.2)."""
        if group_in_line == self.groups_per_line - 1:
            self.orig_is_flat = 1
            self.flatness_type = 1
        top_max_qp = self.pps.rc_range_parameters[14][1]
        if self.orig_is_flat and self.master_qp < top_max_qp:
            if self.flatness_type == 0 or self.master_qp < SOMEWHAT_FLAT_QP_THRESH:
                self.st_qp = max(self.st_qp - SOMEWHAT_FLAT_QP_DELTA, 0)
                self.prev_qp = max(self.prev_qp - SOMEWHAT_FLAT_QP_DELTA, 0)
            else:
                self.st_qp = VERY_FLAT_QP
                self.prev_qp = VERY_FLAT_QP

    def fullness_offset(self):
        """Scale and offset of the RC model for the group just coded (VESA DSC 1.2a, 6.8.2)."""
        pps = self.pps
        if self.group == 0:
            self.current_scale = pps.initial_scale_value
            self.scale_adjust_counter = 1
        elif self.line == 0 and self.current_scale > 8:
            self.scale_adjust_counter += 1
            if self.scale_adjust_counter >= pps.scale_decrement_interval:
                self.scale_adjust_counter = 0
                self.current_scale -= 1
        elif self.scale_increment_start:
            self.scale_adjust_counter += 1
            if self.scale_adjust_counter >= pps.scale_increment_interval:
                self.scale_adjust_counter = 0
                self.current_scale += 1

        if self.line == 0:
            target = pps.first_line_bpg_offset
            increment = -(pps.first_line_bpg_offset << 11)
        else:
            target = -(pps.nfl_bpg_offset >> 11)
            increment = pps.nfl_bpg_offset
        if self.line == 1:
            target += pps.second_line_bpg_offset
            increment -= pps.second_line_bpg_offset << 11
            if not self.second_offset_applied:
                self.second_offset_applied = 1
                self.rc_xform_offset -= pps.second_line_offset_adj
        else:
            target -= pps.nsl_bpg_offset >> 11
            increment += pps.nsl_bpg_offset

        if self.pixel_count < pps.initial_xmit_delay:
            pixels = PIXELS_PER_GROUP if self.pixel_count == 0 else self.pixel_count - self.prev_pixel_count
            pixels = min(pps.initial_xmit_delay - self.pixel_count, pixels)
            increment -= (pps.bits_per_pixel * pixels) << 7
        elif (pps.scale_increment_interval and not self.scale_increment_start
              and self.line > 0 and self.rc_xform_offset > 0):
            self.current_scale = 9
            self.scale_adjust_counter = 0
            self.scale_increment_start = 1
        self.prev_pixel_count = self.pixel_count

        target -= pps.slice_bpg_offset >> 11
        increment += pps.slice_bpg_offset
        self.throttle_frac += increment
        self.rc_xform_offset += self.throttle_frac >> 11
        self.throttle_frac &= 0x7FF
        if self.rc_xform_offset < pps.final_offset:
            self.rc_offset_clamp_enable = 1
        if self.rc_offset_clamp_enable:
            self.rc_xform_offset = min(self.rc_xform_offset, pps.final_offset)
        self.bpg_offset = target

    def rate_control(self):
        """Buffer model, range selection and short-term QP (VESA DSC 1.2a, 6.8.1 to 6.8.4).
        The range and the QP take effect one group late, as the standard's pipeline does."""
        pps = self.pps
        ranges = pps.rc_range_parameters
        midpoint_units = sum(self.midpoint)
        for _ in range(PIXELS_PER_GROUP):
            self.pixel_count += 1
            if self.pixel_count >= pps.initial_xmit_delay:
                self._remove_pixel_bits()

        rc_size_group = sum(self.rc_size_unit)
        throttle_offset = self.rc_xform_offset - pps.rc_model_size
        model_fullness = (self.current_scale * (self.buffer_fullness + throttle_offset)) >> 3
        overflow_avoid = self.buffer_fullness + throttle_offset > OVERFLOW_AVOID_THRESHOLD
        selected = len(ranges) - 1
        while selected > 0 and not model_fullness > pps.rc_buf_thresh[selected - 1] - pps.rc_model_size:
            selected -= 1
        if model_fullness > 0:
            self.rc_model_overflow = 1
        range_now = self.prev_range
        self.prev_range = selected

        bpg = (pps.bits_per_pixel * PIXELS_PER_GROUP + 8) >> 4
        target = max(0, bpg + ranges[range_now][2] + self.bpg_offset)
        min_qp = ranges[range_now][0]
        max_qp = ranges[range_now][1]
        target_minus = max(0, target - pps.rc_tgt_offset_lo)
        target_plus = max(0, target + pps.rc_tgt_offset_hi)
        increment = (self.coded_group_size - target) >> 1
        prev_qp = self.st_qp
        prev2_qp = self.prev_qp

        activity = self.prev_qp + self.predicted_size[0] + max(self.predicted_size[1], self.predicted_size[2])
        bit_save_thresh = self.depth[0] + self.depth[1] - 2
        if self.line > 0 and self.first_flat == -1:
            if not self.ich_selected and midpoint_units >= 3:
                self.mpp_state += 1
                if self.mpp_state >= 2:
                    self.bit_save_mode = 2
            elif not self.ich_selected and activity >= bit_save_thresh:
                pass
            elif self.ich_selected:
                self.bit_save_mode = max(1, self.bit_save_mode)
            else:
                self.mpp_state = 0
                self.bit_save_mode = 0
        else:
            self.bit_save_mode = 0
            self.mpp_state = 0

        if self.buffer_fullness < 192:
            st_qp = min_qp
        elif self.bit_save_mode:
            max_qp = min(self.max_qp, max_qp + 1)
            st_qp = prev_qp if self.bit_save_mode == 1 else prev_qp + 2
        elif rc_size_group == 3:
            min_qp = max(min_qp - 4, 0)
            st_qp = prev_qp - 1
        elif rc_size_group < target_minus:
            st_qp = prev_qp - 1
        elif self.buffer_fullness >= 64 and self.coded_group_size > target_plus:
            current_qp = max(prev_qp, min_qp)
            edge = rc_size_group * 2 < self.rc_size_group * pps.rc_edge_factor
            if prev2_qp == current_qp:
                st_qp = current_qp + increment if edge else current_qp
            elif prev2_qp < current_qp:
                st_qp = current_qp + increment if edge and current_qp < pps.rc_quant_incr_limit0 else current_qp
            elif current_qp < pps.rc_quant_incr_limit1:
                st_qp = current_qp + increment
            else:
                st_qp = current_qp
        else:
            st_qp = prev_qp
        st_qp = _clamp(st_qp, min_qp, max_qp)
        if overflow_avoid:
            st_qp = ranges[-1][1]

        self.rc_size_group = rc_size_group
        self.st_qp = st_qp
        self.prev_qp = prev_qp

    def finish_group(self, group_in_line, x0):
        """Rate control and ICH bookkeeping after a group's pixels are final."""
        for c in range(3):
            self.left_recon[c] = self.current[c][x0 + 2]
        self.fullness_offset()
        self.rate_control()
        self.master_qp = self.prev_qp

        if group_in_line != self.groups_per_line - 1:
            for index in range(3):
                pixel = (self.current[0][x0 + index], self.current[1][x0 + index],
                         self.current[2][x0 + index])
                self.ich_insert(pixel, self.ich_selected)
        else:
            self._end_of_line()
        self.group += 1

    def _end_of_line(self):
        for c in range(3):
            shift = self.lb_shift[c]
            stored = [line_store_value(v, c, self.pps) for v in self.current[c]]
            self.previous[c] = stored
            self.previous_full[c] = [v << shift for v in stored]

    def start_group(self):
        group_in_line = self.group % self.groups_per_line
        self.line = self.group // self.groups_per_line
        if group_in_line == 0 and (self.line == 0 or self.ich_reset_each_line):
            self.ich_reset()
        if self.line == 0:
            kind = PRED_LEFT
        else:
            kind = self.bp_search_group(group_in_line)
        return group_in_line, PIXELS_PER_GROUP * group_in_line, kind


# DECODER

@dataclass
class GroupOutput:
    line: int
    index: int
    rgb: list           # three (r, g, b)
    ycc: list           # three (y, co, cg) line-store values
    qp: int
    mode: str           # 'ich' or 'p'
    predictor: str      # 'left', 'mmap' or 'bp'
    bp_vector: int      # 3..10 when predictor is 'bp', else 0
    midpoint: list      # per unit, MPP used
    ich_index: list     # per pixel, ICH entry (ICH groups only)
    fetched: list       # per substream, a mux word was taken before this group
    se_size: list       # per substream, bits of this group's syntax element
    shifter_fullness: list   # per substream, funnel shifter bits after the group
    bytes_consumed: int      # slice bytes taken from the rate buffer so far
    buffer_fullness: int
    clamped: int = 0         # pixels whose RGB had to be clamped
    unit_size: list = None   # per unit, residual code length in bits (ICH groups: empty)


class SliceDecoder(_SliceCore):
    """Decodes one slice a group at a time from its rate-buffer words, as the hardware does.

    Each step fetches a 48-bit mux word for every substream whose funnel shifter holds
    fewer than max_se_size bits (VESA DSC 1.2a, substream multiplexing), parses
    the three units, predicts and reconstructs the group, then runs rate control."""

    def __init__(self, pps, words):
        super().__init__(pps)
        self.words = list(words)
        self.byte_position = 0
        self.shifter_value = [0, 0, 0]
        self.shifter_bits = [0, 0, 0]
        self.residuals = [[0, 0, 0] for _ in range(3)]
        self.ich_index = [0, 0, 0]
        self.unit_size = [0, 0, 0]
        self.error = None

    def _next_byte(self):
        word_index = self.byte_position >> 2
        value = self.words[word_index] if word_index < len(self.words) else 0
        byte = (value >> (8 * (self.byte_position & 3))) & 0xFF
        self.byte_position += 1
        return byte

    def _fetch(self, substream):
        word = 0
        for _ in range(MUX_WORD_SIZE // 8):
            word = (word << 8) | self._next_byte()
        self.shifter_value[substream] = (self.shifter_value[substream] << MUX_WORD_SIZE) | word
        self.shifter_bits[substream] += MUX_WORD_SIZE

    def _get(self, substream, bits):
        if bits == 0:
            return 0
        available = self.shifter_bits[substream]
        if available < bits:
            self.error = "funnel shifter underflow"
            self._fetch(substream)
            available = self.shifter_bits[substream]
        available -= bits
        value = self.shifter_value[substream] >> available
        self.shifter_value[substream] &= (1 << available) - 1
        self.shifter_bits[substream] = available
        return value

    def _get_signed(self, substream, bits):
        value = self._get(substream, bits)
        if bits and value >> (bits - 1):
            value -= 1 << bits
        return value

    def _parse_unit(self, unit):
        """One unit's syntax element: flatness bits, DSU-VLC prefix or ICH escape, then residuals
        or ICH indices (VESA DSC 1.2a, entropy coding)."""
        qp = self.master_qp
        qlevel = self.qlevel(qp, unit)
        predicted = self.adjusted_predicted_size(unit)
        phase = self.group % GROUPS_PER_SUPERGROUP

        if unit == 0:
            self.prev_ich_selected = self.ich_selected
            self.ich_selected = 0
            if phase == 3:
                if self.flatness_info_sent(qp):
                    self.prev_first_flat = 0 if self._get(0, 1) else -1
                else:
                    self.prev_first_flat = -1
            if phase == 0:
                if self.prev_first_flat >= 0:
                    self.flatness_type = 0
                    if qp >= SOMEWHAT_FLAT_QP_THRESH:
                        self.flatness_type = self._get(0, 1)
                    self.first_flat = self._get(0, 2)
                else:
                    self.first_flat = -1

        if self.ich_selected:
            self.ich_index[unit] = self._get(unit, ICH_BITS)
            return

        max_prefix = self.max_residual_size(unit, qp) + (1 if unit == 0 else 0) - predicted
        prefix = 0
        while prefix < max_prefix and not self._get(unit, 1):
            prefix += 1
        if unit == 0 and self.prev_ich_selected:
            size = predicted + prefix - 1
        else:
            size = predicted + prefix

        if unit == 0:
            escape_size = self.depth[0] + 1 - qlevel
            use_ich = prefix == 0 if self.prev_ich_selected else size >= escape_size
            if use_ich:
                self.ich_selected = 1
                self.rc_size_unit = [1 + ICH_BITS * PIXELS_PER_GROUP, 0, 0]
                self.midpoint = [0, 0, 0]
                self.ich_index[0] = self._get(0, ICH_BITS)
                return

        self.unit_size[unit] = size
        midpoint = size == self.depth[unit] - qlevel
        self.midpoint[unit] = 1 if midpoint else 0
        residuals = [self._get_signed(unit, size) for _ in range(3)]
        self.residuals[unit] = residuals
        if midpoint:
            required = [size, size, size]
        else:
            required = [residual_size(r) for r in residuals]
        self.rc_size_unit[unit] = 3 * max(required) + 1
        self.predicted_size[unit] = (2 + required[0] + required[1] + 2 * required[2]) >> 2

    def bytes_needed(self):
        """Slice bytes that must be readable before the next group can be decoded."""
        fetches = sum(1 for s in range(3) if self.shifter_bits[s] < self.max_se_size[s])
        return self.byte_position + fetches * (MUX_WORD_SIZE // 8)

    def step(self):
        if self.group >= self.groups_total:
            raise IndexError("slice already decoded")
        group_in_line, x0, kind = self.start_group()
        qp = self.master_qp

        # substream demultiplexing
        fetched = [False, False, False]
        for substream in range(3):
            if self.shifter_bits[substream] < self.max_se_size[substream]:
                self._fetch(substream)
                fetched[substream] = True
        before = list(self.shifter_bits)

        # entropy decoding
        for unit in range(3):
            self._parse_unit(unit)
        se_size = [before[s] - self.shifter_bits[s] for s in range(3)]
        self.prev_master_qp = qp
        self.coded_group_size = sum(se_size)
        self.buffer_fullness += self.coded_group_size
        self.orig_is_flat = 1 if self.group % GROUPS_PER_SUPERGROUP == self.first_flat else 0

        # reconstruction
        if self.ich_selected:
            for index in range(3):
                pixel = self.ich_lookup(self.ich_index[index], x0)
                for c in range(3):
                    self.current[c][x0 + index] = pixel[c]
        else:
            for c in range(3):
                qlevel = self.qlevel(qp, c)
                residuals = self.residuals[c]
                line = self.current[c]
                top = self.max_value[c]
                if self.midpoint[c]:
                    predictor = self.midpoint_value(c, qlevel)
                    for index in range(3):
                        line[x0 + index] = _clamp(predictor + (residuals[index] << qlevel), 0, top)
                else:
                    for index in range(3):
                        predictor = self.predict(c, x0, index, kind, qlevel, residuals)
                        line[x0 + index] = _clamp(predictor + (residuals[index] << qlevel), 0, top)

        self.flatness_qp_adjust(group_in_line)
        output = GroupOutput(
            line=self.line, index=group_in_line,
            rgb=[ycocg_to_rgb(self.current[0][x0 + i], self.current[1][x0 + i],
                              self.current[2][x0 + i], self.pps.bits_per_component) for i in range(3)],
            ycc=[tuple(line_store_value(self.current[c][x0 + i], c, self.pps) for c in range(3))
                 for i in range(3)],
            qp=qp,
            mode="ich" if self.ich_selected else "p",
            predictor="left" if kind == PRED_LEFT else "mmap" if kind == PRED_MMAP else "bp",
            bp_vector=kind if kind >= 3 else 0,
            midpoint=list(self.midpoint) if not self.ich_selected else [0, 0, 0],
            ich_index=list(self.ich_index) if self.ich_selected else [],
            fetched=fetched, se_size=se_size,
            shifter_fullness=list(self.shifter_bits),
            bytes_consumed=self.byte_position,
            buffer_fullness=self.buffer_fullness,
            clamped=sum(1 for i in range(3) if ycocg_clamps(self.current[0][x0 + i], self.current[1][x0 + i],
                                                          self.current[2][x0 + i], self.pps.bits_per_component)),
            unit_size=[] if self.ich_selected else list(self.unit_size),
        )
        self.finish_group(group_in_line, x0)
        if self.buffer_fullness < 0 and self.error is None:
            self.error = "rate buffer model underflow"
        return output


@dataclass
class SliceResult:
    rgb: list      # rgb[y][x] = (r, g, b)
    ycc: list      # ycc[y][x] = (y, co, cg) line-store values
    groups: list
    stats: dict
    words_consumed: int
    error: object


def mode_statistics(groups):
    stats = {"groups": 0, "ich": 0, "left": 0, "mmap": 0, "bp": 0, "mpp_units": 0,
             "bp_vector": {k: 0 for k in range(3, 11)}, "rgb_clamps": 0}
    for group in groups:
        stats["groups"] += 1
        stats["rgb_clamps"] += group.clamped
        if group.mode == "ich":
            stats["ich"] += 1
            continue
        stats[group.predictor] += 1
        if group.predictor == "bp":
            stats["bp_vector"][group.bp_vector] += 1
        stats["mpp_units"] += sum(group.midpoint)
    return stats


def decode_slice(pps, words, readable_words=None):
    """Decodes a slice. With readable_words the decoder stops before the first group
    that needs a byte beyond them, as an abandoned slice ends; pixels not decoded
    stay None."""
    decoder = SliceDecoder(pps, words)
    rgb = [[None] * pps.slice_width for _ in range(pps.slice_height)]
    ycc = [[None] * pps.slice_width for _ in range(pps.slice_height)]
    groups = []
    for _ in range(decoder.groups_total):
        if readable_words is not None and decoder.bytes_needed() > 4 * readable_words:
            break
        group = decoder.step()
        x0 = PIXELS_PER_GROUP * group.index
        for i in range(3):
            rgb[group.line][x0 + i] = group.rgb[i]
            ycc[group.line][x0 + i] = group.ycc[i]
        groups.append(group)
    return SliceResult(rgb=rgb, ycc=ycc, groups=groups, stats=mode_statistics(groups),
                       words_consumed=(decoder.byte_position + 3) // 4, error=decoder.error)


# ENCODER

def slice_words(data):
    """Slice bytes (its chunks in line order) as rate-buffer words, byte 4i in bits [7:0]."""
    if len(data) % 4:
        raise ValueError("slice size must be a multiple of 4 bytes")
    return [data[i] | (data[i + 1] << 8) | (data[i + 2] << 16) | (data[i + 3] << 24)
            for i in range(0, len(data), 4)]


@dataclass
class EncodedSlice:
    data: bytes
    words: list
    used_bytes: int
    stats: dict
    final_fullness: int
    reconstructed: list    # encoder's own reconstruction, rows of (r, g, b)


class SliceEncoder(_SliceCore):
    """Encoder for the profile, sharing every state rule with SliceDecoder. Its mode
    decisions follow the standard's reference encoder (ICH cost, MPP fallback and
    forced MPP near underflow)."""

    def __init__(self, pps, rgb, ich_entry="first"):
        super().__init__(pps)
        if ich_entry not in ("first", "last"):
            raise ValueError("ich_entry is first or last")
        self.ich_entry = ich_entry
        if len(rgb) != pps.slice_height or any(len(row) != pps.slice_width for row in rgb):
            raise ValueError("slice pixels do not match the PPS slice size")
        self.source = [[rgb_to_ycocg(*pixel, pps.bits_per_component) for pixel in row] for row in rgb]
        self.substreams = [[], [], []]
        self.se_sizes = []
        self.ich_index = [0, 0, 0]
        self.force_mpp = 0
        self.prev_flatness_type = 0
        self.prev_is_flat = 0
        self.groups_coded = []
        self.reconstructed = []
        self.max_fullness = 0

    # FLATNESS

    def _orig(self, component, x):
        line = self.original[component]
        return line[min(x, self.width - 1)] if x >= 0 else self.midvalue[component]

    def _is_orig_flat(self, h):
        """Flatness of the group starting at h + 1 (VESA DSC 1.2a, section 6.8.5.1)."""
        qp = max(self.master_qp - SOMEWHAT_FLAT_QP_DELTA, 0)
        if h + 1 >= self.width:
            return 0
        for first, last in ((0, 4), (1, 7)):
            if first == 1 and h + 2 >= self.width:
                return 0
            somewhat = True
            very = True
            for c in range(3):
                values = [self._orig(c, h + i) for i in range(first, last)]
                spread = max(values) - min(values)
                if spread > max(FLATNESS_DET_THRESH, QUANT_DIVISOR[self.qlevel(qp, c)]):
                    somewhat = False
                if spread > FLATNESS_DET_THRESH:
                    very = False
            if very:
                return 2
            if somewhat:
                return 1
        return 0

    def _flatness_decision(self, x_last):
        phase = self.group % GROUPS_PER_SUPERGROUP
        if phase == 3 and self.flatness_info_sent(self.master_qp):
            self.prev_is_flat = 1 if self.first_flat >= 0 else 0
            self.prev_first_flat = -1
            for i in range(GROUPS_PER_SUPERGROUP):
                kind = self._is_orig_flat(x_last + (i + 1) * PIXELS_PER_GROUP)
                if not self.prev_is_flat and kind:
                    self.prev_first_flat = i
                    self.prev_flatness_type = kind - 1
                    break
                self.prev_is_flat = kind
        elif phase == 3:
            self.prev_first_flat = -1
        elif phase == 0:
            self.first_flat = self.prev_first_flat
            self.flatness_type = self.prev_flatness_type
        self.orig_is_flat = 1 if self.first_flat >= 0 and phase == self.first_flat else 0

    # MODE DECISION

    def _estimate_p_bits(self):
        total = 0
        sizes = []
        for unit in range(3):
            size = max(residual_size(r) for r in self.residuals[unit])
            sizes.append(min(size, self.max_residual_size(unit, self.master_qp)))
        for unit in range(3):
            predicted = self.adjusted_predicted_size(unit)
            top = self.max_residual_size(unit, self.master_qp)
            if sizes[unit] < predicted:
                total += 1 + 3 * predicted
            elif sizes[unit] == top and unit != 0:
                total += sizes[unit] - predicted + 3 * sizes[unit]
            else:
                total += 1 + sizes[unit] - predicted + 3 * sizes[unit]
        if sizes[0] < self.max_residual_size(0, self.master_qp) and self.prev_ich_selected:
            total += 1
        return total

    def _uses_midpoint(self, unit):
        size = max(residual_size(r) for r in self.residuals[unit])
        return size >= self.depth[unit] - self.qlevel(self.master_qp, unit)

    def _ich_wins(self, predicted, escape_size, x_last):
        """Reference encoder's ICH against P-mode cost (VESA DSC 1.2a, section 6.5.3.3)."""
        if self.prev_ich_selected:
            ich_bits = 1
        else:
            ich_bits = escape_size - predicted
        ich_bits += ICH_BITS * PIXELS_PER_GROUP
        log_p = 0
        log_ich = 0
        for unit in range(3):
            error = self.max_mid_error[unit] if self._uses_midpoint(unit) else self.max_error[unit]
            log_p += error.bit_length()
            log_ich += self.max_ich_error[unit].bit_length()
        p_cost = self._estimate_p_bits() + ICH_LAMBDA * log_p
        ich_cost = ich_bits + ICH_LAMBDA * log_ich
        if self._is_orig_flat(x_last) == 2:
            return log_ich <= log_p and ich_cost < p_cost
        return ich_cost < p_cost

    # ENTROPY CODING

    def _put(self, substream, value, bits):
        if bits:
            out = self.substreams[substream]
            for k in range(bits - 1, -1, -1):
                out.append((value >> k) & 1)

    def _code_unit(self, unit, x_last):
        qp = self.master_qp
        qlevel = self.qlevel(qp, unit)
        predicted = self.adjusted_predicted_size(unit)
        phase = self.group % GROUPS_PER_SUPERGROUP
        if unit == 0:
            self.prev_ich_selected = self.ich_selected
            if phase == 3 and self.flatness_info_sent(qp):
                self._put(0, 0 if self.prev_first_flat < 0 else 1, 1)
            if phase == 0 and self.first_flat >= 0:
                if qp >= SOMEWHAT_FLAT_QP_THRESH:
                    self._put(0, self.flatness_type, 1)
                else:
                    self.flatness_type = 0
                self._put(0, self.first_flat, 2)
        if unit > 0 and self.ich_selected:
            self._put(unit, self.ich_index[unit], ICH_BITS)
            return

        required = [residual_size(r) for r in self.residuals[unit]]
        size_needed = max(required)
        top = self.depth[unit] - qlevel
        if self.force_mpp or size_needed >= top:
            size_needed = top
            required = [top, top, top]
        if predicted < size_needed:
            prefix = size_needed - predicted
            size = size_needed
        else:
            prefix = 0
            size = predicted
        if unit == 0:
            prefix += self.prev_ich_selected

        self.ich_selected = 0
        if unit == 0 and all(self.within_qerr) and not self.force_mpp:
            escape_size = self.depth[0] + 1 - qlevel
            escape_prefix = 0 if self.prev_ich_selected else escape_size - predicted
            if self._ich_wins(predicted, escape_size, x_last):
                self.ich_selected = 1
                if self.prev_ich_selected:
                    self._put(0, 1, 1)
                else:
                    self._put(0, 0, escape_prefix)
                self._put(0, self.ich_index[0], ICH_BITS)
                self.rc_size_unit = [1 + ICH_BITS * PIXELS_PER_GROUP, 0, 0]
                return

        max_prefix = self.max_residual_size(unit, qp) + (1 if unit == 0 else 0) - predicted
        if prefix == max_prefix:
            self._put(unit, 0, max_prefix)
        else:
            self._put(unit, 1, prefix + 1)
        if size_needed == top:
            values = self.residuals_mid[unit]
            self.midpoint[unit] = 1
        else:
            values = self.residuals[unit]
            self.midpoint[unit] = 0
        for value in values:
            self._put(unit, value & ((1 << size) - 1), size)
        self.rc_size_unit[unit] = 3 * size_needed + 1
        self.predicted_size[unit] = (2 + required[0] + required[1] + 2 * required[2]) >> 2

    def _check_force_mpp(self):
        """Forces MPP when the buffer model would underflow (VESA DSC 1.2a, section 6.8.1)."""
        pps = self.pps
        max_group_bits = (PIXELS_PER_GROUP * pps.bits_per_pixel + 15) >> 4
        fullness = self.buffer_fullness
        fraction_left = (pps.bits_per_pixel * self.width) & 0xF
        self.force_mpp = 0
        chunk_bits = pps.chunk_size * 8
        if ((fraction_left and self.bits_chunk + max_group_bits + 8 == chunk_bits)
                or self.bits_chunk + max_group_bits + 8 > chunk_bits):
            fullness -= 8
            if fullness < max_group_bits - 3:
                self.force_mpp = 1
        elif not pps.vbr_enable and self.pixel_count >= pps.initial_xmit_delay:
            if fullness < max_group_bits - 3:
                self.force_mpp = 1

    # GROUP

    def step(self):
        group_in_line, x0, kind = self.start_group()
        if group_in_line == 0:
            self.original = [[pixel[c] for pixel in self.source[self.line]] for c in range(3)]
        qp = self.master_qp
        x_last = x0 + 2

        # P-mode and MPP residuals
        self.residuals = [[0, 0, 0] for _ in range(3)]
        self.residuals_mid = [[0, 0, 0] for _ in range(3)]
        self.mid_recon = [[0, 0, 0] for _ in range(3)]
        self.max_error = [0, 0, 0]
        self.max_mid_error = [0, 0, 0]
        self.max_ich_error = [0, 0, 0]
        for c in range(3):
            qlevel = self.qlevel(qp, c)
            top = self.max_value[c]
            limit = self.max_residual_size(c, qp)
            midpoint = self.midpoint_value(c, qlevel)
            for index in range(3):
                actual = self.original[c][x0 + index]
                predictor = self.predict(c, x0, index, kind, qlevel, self.residuals[c])
                residual = quantize(actual - predictor, qlevel)
                self.residuals[c][index] = residual
                recon = _clamp(predictor + (residual << qlevel), 0, top)
                self.current[c][x0 + index] = recon
                self.max_error[c] = max(self.max_error[c], abs(actual - recon))

                mid_residual = quantize(actual - midpoint, qlevel)
                while residual_size(mid_residual) > limit:
                    mid_residual += -1 if mid_residual > 0 else 1
                self.residuals_mid[c][index] = mid_residual
                mid_recon = _clamp(midpoint + (mid_residual << qlevel), 0, top)
                self.mid_recon[c][index] = mid_recon
                self.max_mid_error[c] = max(self.max_mid_error[c], abs(actual - mid_recon))

        # ICH candidates
        self.within_qerr = [False, False, False]
        self.ich_pixel = [None, None, None]
        if self.line > 0:
            for j in range(ICH_SIZE - ICH_PIXELS_ABOVE, ICH_SIZE):
                self.ich_valid[j] = True
        modified_qp = min(self.max_qp, qp + 2)
        max_qerr = [QUANT_DIVISOR[self.qlevel(modified_qp, c)] >> 1 for c in range(3)]
        for index in range(3):
            if self.group == 0 and index == 0:
                continue
            original = tuple(self.original[c][x0 + index] for c in range(3))
            best = None
            best_sad = None
            hit = False
            for j in range(ICH_SIZE):
                if not self.ich_valid[j]:
                    continue
                entry = self.ich_lookup(j, x0)
                if not hit and all(abs(entry[c] - original[c]) <= max_qerr[c] for c in range(3)):
                    hit = True
                sad = 2 * abs(entry[0] - original[0]) + abs(entry[1] - original[1]) + abs(entry[2] - original[2])
                if best_sad is None or sad < best_sad:
                    best_sad = sad
                    best = j
            if hit and self.ich_entry == "last":
                # Equal entries decode alike, and the bitstream may name any of them.
                value = self.ich_lookup(best, x0)
                best = max(j for j in range(ICH_SIZE) if self.ich_valid[j] and self.ich_lookup(j, x0) == value)
            if hit:
                self.within_qerr[index] = True
                self.ich_index[index] = best
                self.ich_pixel[index] = self.ich_lookup(best, x0)
                for c in range(3):
                    self.max_ich_error[c] = max(self.max_ich_error[c], abs(self.ich_pixel[index][c] - original[c]))

        self._flatness_decision(x_last)
        self.flatness_qp_adjust(group_in_line)

        # entropy coding
        self.midpoint = [0, 0, 0]
        self._check_force_mpp()
        start = [len(s) for s in self.substreams]
        for unit in range(3):
            self._code_unit(unit, x_last)
        se_size = [len(self.substreams[s]) - start[s] for s in range(3)]
        self.se_sizes.append(se_size)
        self.coded_group_size = sum(se_size)
        self.buffer_fullness += self.coded_group_size
        self.max_fullness = max(self.max_fullness, self.buffer_fullness)
        self.prev_master_qp = qp

        # final reconstruction
        for c in range(3):
            if self.midpoint[c]:
                for index in range(3):
                    self.current[c][x0 + index] = self.mid_recon[c][index]
        if self.ich_selected:
            for index in range(3):
                for c in range(3):
                    self.current[c][x0 + index] = self.ich_pixel[index][c]

        self.groups_coded.append(GroupOutput(
            line=self.line, index=group_in_line, rgb=[], ycc=[], qp=qp,
            mode="ich" if self.ich_selected else "p",
            predictor="left" if kind == PRED_LEFT else "mmap" if kind == PRED_MMAP else "bp",
            bp_vector=kind if kind >= 3 else 0,
            midpoint=list(self.midpoint), ich_index=list(self.ich_index) if self.ich_selected else [],
            fetched=[], se_size=se_size, shifter_fullness=[], bytes_consumed=0,
            buffer_fullness=self.buffer_fullness))
        self.groups_coded[-1].clamped = sum(
            1 for i in range(3) if ycocg_clamps(self.current[0][x0 + i], self.current[1][x0 + i],
                                                self.current[2][x0 + i], self.pps.bits_per_component))
        if group_in_line == self.groups_per_line - 1:
            self.reconstructed.append([ycocg_to_rgb(self.current[0][x], self.current[1][x], self.current[2][x],
                                                    self.pps.bits_per_component) for x in range(self.width)])
        self.finish_group(group_in_line, x0)
        if self.buffer_fullness < 0:
            raise RuntimeError("rate buffer model underflow in the encoder")

    def multiplex(self):
        """Orders the substreams' mux words as the decoder will request them
        (VESA DSC 1.2a, substream multiplexing). A substream past its end supplies zeros."""
        fullness = [0, 0, 0]
        position = [0, 0, 0]
        out = bytearray()
        for sizes in self.se_sizes:
            for s in range(3):
                if fullness[s] < self.max_se_size[s]:
                    bits = self.substreams[s][position[s]:position[s] + MUX_WORD_SIZE]
                    bits = bits + [0] * (MUX_WORD_SIZE - len(bits))
                    position[s] += MUX_WORD_SIZE
                    for k in range(0, MUX_WORD_SIZE, 8):
                        byte = 0
                        for bit in bits[k:k + 8]:
                            byte = (byte << 1) | bit
                        out.append(byte)
                    fullness[s] += MUX_WORD_SIZE
                fullness[s] -= sizes[s]
                if fullness[s] < 0:
                    raise RuntimeError("substream multiplexer underflow")
        for s in range(3):
            if position[s] < len(self.substreams[s]):
                raise RuntimeError("substream %d not fully multiplexed" % s)
        return bytes(out)


def encode_slice(pps, rgb, ich_entry="first"):
    encoder = SliceEncoder(pps, rgb, ich_entry)
    for _ in range(encoder.groups_total):
        encoder.step()
    payload = encoder.multiplex()
    capacity = pps.chunk_size * pps.slice_height
    if len(payload) > capacity:
        raise RuntimeError("slice needs %d bytes, %d available" % (len(payload), capacity))
    data = payload + bytes(capacity - len(payload))
    return EncodedSlice(data=data, words=slice_words(data), used_bytes=len(payload),
                        stats=mode_statistics(encoder.groups_coded),
                        final_fullness=encoder.buffer_fullness,
                        reconstructed=encoder.reconstructed)


# PICTURES

def encode_picture(pps, frame, slice_rows=None, columns=None):
    """frame[y][x] = (r, g, b). Returns {(slice_row, column): EncodedSlice}."""
    rows = range(pps.pic_height // pps.slice_height) if slice_rows is None else slice_rows
    cols = range(pps.pic_width // pps.slice_width) if columns is None else columns
    out = {}
    for row in rows:
        for column in cols:
            y0 = row * pps.slice_height
            x0 = column * pps.slice_width
            pixels = [[tuple(int(v) for v in frame[y0 + y][x0 + x]) for x in range(pps.slice_width)]
                      for y in range(pps.slice_height)]
            out[(row, column)] = encode_slice(pps, pixels)
    return out


def decode_picture(pps, slices, frame=None):
    """Writes the decoded slices into frame (a new black one when None)."""
    if frame is None:
        frame = [[(0, 0, 0)] * pps.pic_width for _ in range(pps.pic_height)]
    for (row, column), encoded in slices.items():
        words = encoded.words if isinstance(encoded, EncodedSlice) else encoded
        result = decode_slice(pps, words)
        for y in range(pps.slice_height):
            line = frame[row * pps.slice_height + y]
            x0 = column * pps.slice_width
            line[x0:x0 + pps.slice_width] = result.rgb[y]
    return frame
