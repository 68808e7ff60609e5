import numpy as np

BANDS = 64
HOP = 48
TAPS = 512
NLMS_TAPS = 32
DIRECT_DELAY = TAPS - HOP       # out[q + 464] carries x[q]


# ARITHMETIC

def rnd(x, n):
    x = np.asarray(x, dtype=np.int64)
    n = np.asarray(n, dtype=np.int64)
    half = np.where(n > 0, np.left_shift(np.int64(1), np.maximum(n - 1, 0)), 0)
    return np.right_shift(x + half, n)


def sat16(x):
    return np.clip(x, -32768, 32767)


def sym16(x):
    return np.clip(x, -32767, 32767)


def round_away(x):
    return (np.sign(x) * np.floor(np.abs(x) + 0.5)).astype(np.int64)


# PACKED WORDS

def unpack(words):
    words = np.asarray(words, dtype=np.int64) & 0xFFFFFFFF
    real = (words >> 16) & 0xFFFF
    imag = words & 0xFFFF
    return real - ((real & 0x8000) << 1), imag - ((imag & 0x8000) << 1)


def pack(real, imag):
    real = np.asarray(real, dtype=np.int64)
    imag = np.asarray(imag, dtype=np.int64)
    return ((real & 0xFFFF) << 16) | (imag & 0xFFFF)


# TRANSFORM

ANGLE = 2 * np.pi * np.arange(BANDS) / BANDS
COS = round_away(32767 * np.cos(ANGLE))
SIN = round_away(-32767 * np.sin(ANGLE))


def digit_reverse(k):
    return (k % 4) * 16 + ((k // 4) % 4) * 4 + k // 16


POSITION = np.array([digit_reverse(k) for k in range(BANDS)])


# Radix-4 decimation in frequency over the last axis, one half per stage.
# The result stands in position order: X[s] at r(s).
def fft64(real, imag, inverse=False):
    real = np.array(real, dtype=np.int64)
    imag = np.array(imag, dtype=np.int64)
    shape = real.shape
    for span in (16, 4, 1):
        groups = BANDS // (4 * span)
        a_re = real.reshape(shape[:-1] + (groups, 4, span))
        a_im = imag.reshape(shape[:-1] + (groups, 4, span))

        s0_re = a_re[..., 0, :] + a_re[..., 2, :]
        s0_im = a_im[..., 0, :] + a_im[..., 2, :]
        s1_re = a_re[..., 1, :] + a_re[..., 3, :]
        s1_im = a_im[..., 1, :] + a_im[..., 3, :]
        d0_re = a_re[..., 0, :] - a_re[..., 2, :]
        d0_im = a_im[..., 0, :] - a_im[..., 2, :]
        d1_re = a_re[..., 1, :] - a_re[..., 3, :]
        d1_im = a_im[..., 1, :] - a_im[..., 3, :]

        # -j*d1 = (d1_im, -d1_re)
        sign = -1 if inverse else 1
        b_re = np.stack([s0_re + s1_re, d0_re + sign * d1_im, s0_re - s1_re, d0_re - sign * d1_im], axis=-2)
        b_im = np.stack([s0_im + s1_im, d0_im - sign * d1_re, s0_im - s1_im, d0_im + sign * d1_re], axis=-2)

        step = 16 // span
        m = np.arange(4)[:, None] * np.arange(span)[None, :] * step
        w_re = COS[m]
        w_im = -SIN[m] if inverse else SIN[m]
        p_re = b_re * w_re - b_im * w_im
        p_im = b_re * w_im + b_im * w_re
        real = sat16(rnd(p_re, 16)).reshape(shape)
        imag = sat16(rnd(p_im, 16)).reshape(shape)
    return real, imag


# ANALYSIS

# Windowing and transform of every frame of one stream at once.
def analysis(real, imag, coef, frames):
    length = HOP * frames
    padded_re = np.concatenate([np.zeros(DIRECT_DELAY, np.int64), np.asarray(real, np.int64)[:length]])
    padded_im = np.concatenate([np.zeros(DIRECT_DELAY, np.int64), np.asarray(imag, np.int64)[:length]])
    start = HOP * np.arange(frames)[:, None] + np.arange(TAPS)[None, :]
    b_re = padded_re[start].reshape(frames, 8, BANDS)
    b_im = padded_im[start].reshape(frames, 8, BANDS)
    c = np.asarray(coef, np.int64).reshape(8, BANDS)
    v_re = sat16(rnd(np.sum(c * b_re, axis=1), 15))
    v_im = sat16(rnd(np.sum(c * b_im, axis=1), 15))
    x_re, x_im = fft64(v_re, v_im)
    return {"v": (v_re, v_im), "x": (x_re, x_im)}


# NLMS

class Nlms:
    def __init__(self, taps=NLMS_TAPS):
        shape = (BANDS, taps)
        self.hist_re = np.zeros(shape, np.int64)       # x[n-1-t]
        self.hist_im = np.zeros(shape, np.int64)
        self.w_re = np.zeros(shape, np.int64)
        self.w_im = np.zeros(shape, np.int64)
        self.g_re = np.zeros(BANDS, np.int64)
        self.g_im = np.zeros(BANDS, np.int64)
        self.sh = np.zeros(BANDS, np.int64)

    # One frame over all 64 positions; x and d are in position order.
    def frame(self, x_re, x_im, d_re, d_im, mu, delta):
        # update of frame n-1
        g_re = self.g_re[:, None]
        g_im = self.g_im[:, None]
        shift = self.sh[:, None] + 2
        p_re = self.hist_re * g_re - self.hist_im * g_im
        p_im = self.hist_re * g_im + self.hist_im * g_re
        self.w_re = sat16(self.w_re + rnd(p_re, shift))
        self.w_im = sat16(self.w_im + rnd(p_im, shift))

        # history shift
        new_re = np.concatenate([np.asarray(x_re, np.int64)[:, None], self.hist_re[:, :-1]], axis=1)
        new_im = np.concatenate([np.asarray(x_im, np.int64)[:, None], self.hist_im[:, :-1]], axis=1)
        self.hist_re = new_re
        self.hist_im = new_im

        # filter and power
        y_re = np.sum(self.w_re * new_re + self.w_im * new_im, axis=1)
        y_im = np.sum(self.w_re * new_im - self.w_im * new_re, axis=1)
        power = np.sum(new_re * new_re + new_im * new_im, axis=1)
        e_re = sym16(rnd((np.asarray(d_re, np.int64) << 15) - y_re, 15))
        e_im = sym16(rnd((np.asarray(d_im, np.int64) << 15) - y_im, 15))

        # step for frame n+1
        denominator = np.maximum(power + int(delta), 1 << 15)
        leading = np.frexp(denominator.astype(np.float64))[1].astype(np.int64) - 1
        mantissa = denominator >> (leading - 15)
        reciprocal = np.minimum((1 << 31) // mantissa, 65535)
        self.g_re = sat16(rnd(int(mu) * e_re * reciprocal, 30))
        self.g_im = sat16(rnd(int(mu) * -e_im * reciprocal, 30))
        self.sh = leading - 15
        return {"y": (y_re, y_im), "power": power, "e": (e_re, e_im),
                "g": (self.g_re.copy(), self.g_im.copy()), "sh": self.sh.copy()}


# SYNTHESIS

class Synthesis:
    def __init__(self, coef, outputs):
        self.coef = np.asarray(coef, np.int64)
        self.out_re = np.zeros(outputs + TAPS, np.int64)
        self.out_im = np.zeros(outputs + TAPS, np.int64)

    # e is in position order; the inverse transform takes it in subband order.
    def frame(self, n, e_re, e_im):
        y_re = np.zeros(BANDS, np.int64)
        y_im = np.zeros(BANDS, np.int64)
        y_re[POSITION] = e_re
        y_im[POSITION] = e_im
        u_pos_re, u_pos_im = fft64(y_re, y_im, inverse=True)
        u_re = u_pos_re[POSITION]
        u_im = u_pos_im[POSITION]
        index = np.arange(TAPS) % BANDS
        o_re = rnd(self.coef * u_re[index], 15)
        o_im = rnd(self.coef * u_im[index], 15)
        window = slice(HOP * n, HOP * n + TAPS)
        self.out_re[window] = sat16(self.out_re[window] + o_re)
        self.out_im[window] = sat16(self.out_im[window] + o_im)
        return {"u": (u_re, u_im)}


# WHOLE DATAPATH

# rx and ref hold one packed word per slot (zero for a missing sample).
# Returns out[0..outputs-1] as packed words, and per-frame values on request.
def run(rx, ref, mu, delta, coef, outputs, trace=False, taps=NLMS_TAPS):
    frames = -(-outputs // HOP)
    need = HOP * frames
    rx = np.concatenate([np.asarray(rx, np.int64), np.zeros(max(0, need - len(rx)), np.int64)])
    ref = np.concatenate([np.asarray(ref, np.int64), np.zeros(max(0, need - len(ref)), np.int64)])
    rx_bank = analysis(*unpack(rx), coef, frames)
    ref_bank = analysis(*unpack(ref), coef, frames)

    nlms = Nlms(taps)
    synthesis = Synthesis(coef, outputs)
    record = []
    for n in range(frames):
        d_re, d_im = rx_bank["x"][0][n], rx_bank["x"][1][n]
        x_re, x_im = ref_bank["x"][0][n], ref_bank["x"][1][n]
        step = nlms.frame(x_re, x_im, d_re, d_im, mu, delta)
        bank = synthesis.frame(n, *step["e"])
        if trace:
            step.update(bank)
            record.append(step)

    out = pack(synthesis.out_re[:outputs], synthesis.out_im[:outputs])
    if trace:
        return out, {"rx": rx_bank, "ref": ref_bank, "frames": record}
    return out
