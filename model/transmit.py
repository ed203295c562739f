"""Transmitter and channel for one stream, giving bursts as the channelizer would cut them."""

import math

import numpy as np

import demod

# QAM unit and reference amplitude at the FFT output, in LSB of a bin
QAM_UNIT = 140
REF_LEVEL = 10
CYCLIC_PREFIX = 14


class Stream:
    def __init__(self, tag, seed, frequency=0.0, gain=1.0, phase=0.0, tilt=0.0, curve=0.0,
                 start=7.0, drift=0.0, first_index=0, snr_db=30.0, signal=True,
                 unit=None, reference=None, noise=None, echo=0j, delay=0, echo_start=None):
        self.tag = tag
        self.seed = seed
        self.frequency = frequency
        self.gain = gain
        self.phase = phase
        self.tilt = tilt
        self.curve = curve
        self.start = start
        self.drift = drift
        self.first_index = first_index
        self.snr_db = snr_db
        self.signal = signal
        self.unit = unit
        self.reference = reference
        self.noise = noise
        self.echo = echo
        self.delay = delay
        self.echo_start = echo_start

    def parameters(self):
        levels = f"SNR {self.snr_db:.0f} dB" if self.noise is None else f"noise {self.noise:g} a component"
        if self.unit is not None or self.reference is not None:
            levels = f"QAM unit {self.qam_unit():g} LSB, reference carriers at {self.ref_level():g} units, {levels}"
        echo = ""
        if self.echo:
            echo = (f", echo {abs(self.echo):.2f} at {np.angle(self.echo):+.3f} rad {self.delay} samples late"
                    + ("" if self.echo_start is None else f" from sample {self.echo_start}"))
        return (f"tag {self.tag}: seed {self.seed}, frequency {self.frequency:+.3f} phase units a sample "
                f"({self.frequency / 256:+.4f} bin), gain {self.gain:.2f}, phase {self.phase:+.3f} rad, "
                f"tilt {self.tilt:+.2f}, curve {self.curve:+.2f} rad, symbol start word {self.start:.3f}, "
                f"drift {self.drift:+.4f} sample a symbol, first training index {self.first_index}, "
                + levels + echo + ("" if self.signal else ", noise only"))

    # Levels left at None follow the module constants.
    def qam_unit(self):
        return QAM_UNIT if self.unit is None else self.unit

    def ref_level(self):
        return REF_LEVEL if self.reference is None else self.reference

    # channel

    def channel(self, freq):
        ratio = freq / 57.0
        return self.gain * (1 + self.tilt * ratio) * np.exp(1j * (self.phase + self.curve * ratio * ratio))

    # symbol content

    def training_index(self, m):
        return (self.first_index + m) % 8

    def symbol(self, m):
        """Frequency-domain values in QAM units and the 336 data bits of symbol m."""
        rng = np.random.default_rng([self.seed, m + 1000])
        bits = rng.integers(0, 2, 336)
        c = self.training_index(m)
        values = {}
        n = 0
        for d in range(demod.N_DATA):
            if d % 8 == c:
                p_i, p_q = demod.training_pattern(d)
                values[demod.data_freq(d)] = complex(4 * p_i, 4 * p_q)
                continue
            level_i = demod.GRAY_LEVEL[bits[n] << 2 | bits[n + 1] << 1 | bits[n + 2]]
            level_q = demod.GRAY_LEVEL[bits[n + 3] << 2 | bits[n + 4] << 1 | bits[n + 5]]
            values[demod.data_freq(d)] = complex(level_i, level_q)
            n += 6
        b = demod.training_bit(c)
        for r, k in enumerate(demod.REF_FREQ):
            values[k] = complex(demod.ref_sign(r) * b * self.ref_level(), 0)
        return values, bits

    def waveform(self, m, times):
        values, _ = self.symbol(m)
        freqs = np.array(sorted(values))
        spectrum = np.array([values[k] for k in freqs]) * self.qam_unit() * self.channel(freqs)
        return (np.exp(2j * np.pi * np.outer(times, freqs) / demod.NFFT) * spectrum).sum(axis=1)

    def symbol_start(self, m):
        return self.start + m * (demod.BURST_LEN + self.drift)

    # bursts

    def noise_power(self):
        if self.noise is not None:
            return 2 * self.noise ** 2
        return demod.NFFT * 42 * (self.qam_unit() * self.gain) ** 2 / 10 ** (self.snr_db / 10)

    def signal_at(self, position, symbols):
        """Clean baseband signal of the given symbols at the sample positions."""
        x = np.zeros(len(position), dtype=complex)
        for m in symbols:
            local = position - self.symbol_start(m)
            inside = (local >= -CYCLIC_PREFIX) & (local < demod.NFFT)
            if inside.any():
                x[inside] = self.waveform(m, local[inside])
        return x

    def received(self, position, symbols):
        """Direct path and echo at the sample positions, before the carrier offset and noise."""
        x = self.signal_at(position, symbols)
        if self.echo:
            late = self.signal_at(position - self.delay, range(min(symbols) - 1, max(symbols) + 1))
            if self.echo_start is not None:
                late = np.where(position >= self.echo_start, late, 0)
            x += self.echo * late
        return x

    def burst(self, k):
        """270 sample words of burst k, the stream's k-th symbol."""
        words = np.arange(demod.BURST_LEN)
        position = k * demod.BURST_LEN + words
        x = np.zeros(demod.BURST_LEN, dtype=complex)
        if self.signal:
            x = self.received(position, (k - 1, k, k + 1))
            x *= np.exp(2j * np.pi * self.frequency * position / 65536)
        return self.sample_words(x, k)

    def sample_words(self, x, k):
        """Burst k's samples with the channel noise added, rounded and saturated to sample words."""
        rng = np.random.default_rng([self.seed, k + 5000])
        sigma = math.sqrt(self.noise_power() / 2)
        x = x + sigma * (rng.standard_normal(demod.BURST_LEN) + 1j * rng.standard_normal(demod.BURST_LEN))
        i = np.clip(np.round(x.real), -32768, 32767).astype(int)
        q = np.clip(np.round(x.imag), -32768, 32767).astype(int)
        return [demod.pack_sample((int(a), int(b))) for a, b in zip(i, q)]

    def bits(self, k):
        return self.symbol(k)[1]

    # loop state that a tracking stream would have reached before burst 0

    def tracked_state(self, phase_error=0, frequency_error=0, timing_error=0, inverted=False):
        refs = sum(self.channel(k) for k in demod.REF_FREQ)
        phase = self.phase_units(np.angle(refs)) + phase_error + (0x8000 if inverted else 0)
        c = self.first_index
        history = demod.history_pattern((c - 1) % 8)
        return demod.LoopState(mode=demod.MODE_TRACK, sync=1, cnt=c,
                               hist=history ^ 0xFF if inverted else history,
                               t=int(round((self.start - 7) * 256)) + timing_error,
                               f=int(round(self.frequency)) + frequency_error,
                               theta=phase & 0xFFFF)

    @staticmethod
    def phase_units(radians):
        return int(round(radians * 65536 / (2 * math.pi)))
