"""Bit-exact model of the solver: line-spread fits, tilt and azimuth, Kalman filters, report words."""

from dataclasses import dataclass, field
import math

ITERATIONS = 2
AXIS_LINES = 32
CORDIC_STEPS = 15
NORMALIZE_STEPS = 16
SCALE_MAX = 4095
U_LIMIT = 32767
G_LIMIT = 32767
START_LIMIT = 2048
QUOTIENT_MAX = 0xFFFF
DENOMINATOR_MAX = (1 << 24) - 1
AMPLITUDE_MAX = (1 << 24) - 1
SYNC = 0xA5

# binary angles of atan(2^-i), 65,536 to a turn
ATAN_TABLE = [round(math.atan(2.0 ** -i) * 65536 / (2 * math.pi)) for i in range(CORDIC_STEPS)]


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def divide(numerator, denominator):
    """The engine's divider: unsigned quotient, saturating at 16 bits."""
    assert numerator >= 0 and denominator >= 0
    if denominator == 0:
        return QUOTIENT_MAX
    return min(numerator // denominator, QUOTIENT_MAX)


def signed_divide(numerator, denominator):
    quotient = divide(abs(numerator), denominator)
    return -quotient if numerator < 0 else quotient


def isqrt(value):
    return math.isqrt(max(value, 0))


@dataclass
class Fit:
    found: bool = False
    position: int = 0
    amplitude: int = 0


def normalize(window):
    """Shift the window so that its centre sample lies in [2^13, 2^14)."""
    exponent = max(window[3], 1).bit_length() - 14
    if exponent >= 0:
        samples = [saturate(w >> exponent, 16) for w in window]
    else:
        samples = [saturate(w << -exponent, 16) for w in window]
    return samples, exponent


def start_estimate(samples, scale):
    left, centre, right = samples[2], samples[3], samples[4]
    numerator = right - left
    denominator = 2 * (2 * centre - left - right)
    if denominator <= 0:
        offset = 0
    else:
        offset = signed_divide(numerator << 12, denominator)
        offset = max(-START_LIMIT, min(START_LIMIT, offset))
    return (offset * scale) >> 9


def point_terms(u):
    square = (u * u) >> 8
    g = min(divide(1 << 29, (1 << 14) + square), G_LIMIT)
    h = (u * g) >> 11
    b = (h * g) >> 14
    return g, b


def inside_axis(peak):
    """Samples of the window whose lines lie on the axis; the others read 0 and are left out."""
    return [0 <= peak + j - 3 < AXIS_LINES for j in range(7)]


def sums(samples, scale, centre, inside):
    s1 = s2 = s3 = t1 = t2 = 0
    for j in range(7):
        if not inside[j]:
            continue
        u = 8 * scale * (j - 3) - centre
        u = max(-U_LIMIT, min(U_LIMIT, u))
        g, b = point_terms(u)
        s1 += (g * g) >> 8
        s2 += (g * b) >> 8
        s3 += (b * b) >> 8
        t1 += (g * samples[j]) >> 8
        t2 += (b * samples[j]) >> 8
    return s1, s2, s3, t1, t2


def cramer(totals):
    s1, s2, s3, t1, t2 = totals
    s1 = saturate(s1 >> 10, 16)
    s2 = saturate(s2 >> 10, 16)
    s3 = saturate(s3 >> 9, 16)
    t1 = saturate(t1 >> 10, 16)
    t2 = saturate(t2 >> 10, 16)
    amplitude_term = ((t1 * s3) >> 6) - ((s2 * t2) >> 5)
    centre_term = ((s1 * t2) >> 6) - ((s2 * t1) >> 6)
    determinant = ((s1 * s3) >> 6) - ((s2 * s2) >> 5)
    return amplitude_term, centre_term, determinant


def limit24(value):
    return min(value, DENOMINATOR_MAX)


def fit(window, scale_setting, peak):
    scale = max(1, min(SCALE_MAX, scale_setting))
    inside = inside_axis(peak)
    samples, exponent = normalize(window)
    centre = start_estimate(samples, scale)
    centre_limit = 24 * scale
    step_limit = 4 * scale

    for _ in range(ITERATIONS):
        amplitude_term, centre_term, determinant = cramer(sums(samples, scale, centre, inside))
        if amplitude_term > 0:
            step = divide(abs(centre_term) << 12, limit24(amplitude_term))
            step = min(step, step_limit)
            centre += -step if centre_term < 0 else step
            centre = max(-centre_limit, min(centre_limit, centre))

    if amplitude_term > 0 and determinant > 0:
        amplitude = divide(limit24(amplitude_term) << 15, limit24(determinant))
        amplitude = amplitude << exponent if exponent >= 0 else amplitude >> -exponent
    else:
        amplitude = 0

    offset = signed_divide(centre << 9, scale)
    return (offset + 8) >> 4, min(amplitude, AMPLITUDE_MAX)


def fit_axis(found, peak, window, scale_setting):
    if not found:
        return Fit()
    offset, amplitude = fit(window, scale_setting, peak)
    return Fit(True, (peak << 8) + offset, amplitude)


def vector_angle(x, y):
    """CORDIC vectoring: binary angle of (x, y), 65,536 to a turn."""
    angle = 0
    if x < 0:
        x, y, angle = -x, -y, 32768
    for _ in range(NORMALIZE_STEPS):
        if x >= 1 << 16 or not -(1 << 16) <= y < 1 << 16:
            break
        x <<= 1
        y <<= 1
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + ATAN_TABLE[i]
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - ATAN_TABLE[i]
    return angle & 0xFFFF


def tilt_azimuth(tip_x, tip_y, ring_x, ring_y, ring_dist):
    dx = ring_x - tip_x
    dy = ring_y - tip_y
    offset_square = dx * dx + dy * dy
    height_square = max(ring_dist * ring_dist - offset_square, 0)
    offset = isqrt(offset_square)
    height = isqrt(height_square)

    tilt = vector_angle(height, offset)
    if tilt >= 32768:
        tilt = 0
    tilt = min(tilt, 16384)

    azimuth = 0 if dx == 0 and dy == 0 else vector_angle(dx, dy)
    return tilt, azimuth


@dataclass
class AxisFilter:
    valid: bool = False
    position: int = 0
    velocity: int = 0


@dataclass
class SolverState:
    filters: list = field(default_factory=lambda: [AxisFilter(), AxisFilter()])
    pen_prev: bool = False


def gains(setting):
    return setting & 0xFFFF, (setting >> 16) & 0xFFFF


def kalman_update(axis, fit_result, position_gain, velocity_gain):
    if not fit_result.found:
        return AxisFilter()
    measured = fit_result.position << 8
    if not axis.valid:
        return AxisFilter(True, measured, 0)
    predicted = saturate(axis.position + axis.velocity, 24)
    residual = saturate(measured - predicted, 24)
    position = saturate(predicted + ((position_gain * residual) >> 16), 24)
    velocity = saturate(axis.velocity + ((velocity_gain * residual) >> 16), 24)
    return AxisFilter(True, position, velocity)


def report_value(value):
    return saturate((value + 128) >> 8, 16)


def pack(high, low):
    return ((high & 0xFFFF) << 16) | (low & 0xFFFF)


def solve(x_axis, y_axis, settings, state, header):
    """One window: see the solver section of the specification for the arguments."""
    tip_x = fit_axis(*x_axis["tip"], settings["lsf_scale_tip"])
    ring_x = fit_axis(*x_axis["ring"], settings["lsf_scale_ring"])
    tip_y = fit_axis(*y_axis["tip"], settings["lsf_scale_tip"])
    ring_y = fit_axis(*y_axis["ring"], settings["lsf_scale_ring"])

    contact = tip_x.found and tip_x.amplitude >= settings["contact_level"]
    gain_setting = settings["gain_contact"] if contact else settings["gain_hover"]
    position_gain, velocity_gain = gains(gain_setting)

    filters = [
        kalman_update(state.filters[0], tip_x, position_gain, velocity_gain),
        kalman_update(state.filters[1], tip_y, position_gain, velocity_gain),
    ]

    angles_valid = tip_x.found and tip_y.found and ring_x.found and ring_y.found
    if angles_valid:
        tilt, azimuth = tilt_azimuth(tip_x.position, tip_y.position,
                                     ring_x.position, ring_y.position,
                                     settings["ring_dist"])
    else:
        tilt = azimuth = 0

    flags = (int(tip_x.found)
             | int(tip_y.found) << 1
             | int(ring_x.found) << 2
             | int(ring_y.found) << 3
             | int(contact) << 4
             | int(angles_valid) << 5
             | int(bool(header["learned"])) << 6
             | int(bool(header["bist_flag"])) << 7)

    filtered = [report_value(f.position) if f.valid else 0 for f in filters]
    velocity = [report_value(f.velocity) if f.valid else 0 for f in filters]

    words = [
        SYNC << 24 | (header["window_count"] & 0xFF) << 16 | flags << 8 | (header["skip_count"] & 0xFF),
        pack(tip_x.position, tip_y.position),
        pack(ring_x.position, ring_y.position),
        pack(filtered[0], filtered[1]),
        pack(velocity[0], velocity[1]),
        tip_x.amplitude,
        ring_x.amplitude,
        pack(tilt, azimuth),
    ]

    pen_prev = tip_x.found and tip_y.found
    return words, SolverState(filters, pen_prev), pen_prev
