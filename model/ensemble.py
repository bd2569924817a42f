# Ensemble and steering log model

from dataclasses import dataclass, field
from typing import List

# Kalman result formats (kf_freq fraction bits below the phase LSB)
FREQ_FRAC = 16

# Reset values of the active configuration owned by the ensemble
FTW_RESET = 0x5555_5555_5555
SERVO_KP_RESET = 0x0000_8000
SERVO_KI_RESET = 0x0000_2000
WEIGHT_RESET = 0x0000_8000

EPOCH_EDGES = 512
LOG_WRITE_COUNT = 1024
LOG_DEPTH = 512

FLAG_RESULT = 1
FLAG_JUMP = 2
FLAG_NO_CHANNEL = 4
FLAG_SATURATED = 8

MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1
MASK64 = (1 << 64) - 1


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    if value < low:
        return low, True
    if value > high:
        return high, True
    return value, False


def divide_toward_zero(numerator, denominator):
    quotient = abs(numerator) // denominator
    return -quotient if numerator < 0 else quotient


@dataclass
class KalmanResults:
    phase: List[int]
    freq: List[int]
    var: List[int]
    valid: List[int]
    jump: List[int]
    seeded: List[int]

    @classmethod
    def reset(cls, channels):
        zeros = [0] * channels
        return cls(list(zeros), list(zeros), list(zeros), list(zeros), list(zeros), list(zeros))


@dataclass
class Config:
    enable: List[int]
    weight: List[int]
    servo_kp: int = SERVO_KP_RESET
    servo_ki: int = SERVO_KI_RESET
    dds_nominal: int = FTW_RESET

    @classmethod
    def reset(cls, channels):
        return cls([0] * channels, [WEIGHT_RESET] * channels)


@dataclass
class EpochOutputs:
    dds_ftw: List[int] = field(default_factory=list)
    target_word: int = 0
    target_flags: int = 0
    dds_valid: int = 0


class Ensemble:
    """State of cmcu_ensemble, advanced one epoch (512 mclk_d4 edges) at a time.

    A fresh object is the state during epoch 0, the first epoch after reset. Each call of
    epoch() runs the edges of the next epoch, starting with the hand-off edge at its boundary.
    """

    def __init__(self, channels=4, freq_frac=FREQ_FRAC):
        self.channels = channels
        self.freq_frac = freq_frac
        self.captured = KalmanResults.reset(channels)
        self.previous_phase = [0] * channels
        self.previous_valid = [0] * channels
        self.previous_seeded = [0] * channels
        self.timescale_phase = 0
        self.timescale_freq = 0
        self.integral = 0
        self.steer_phase = 0
        self.steer_snapshot = 0
        self.nominal = FTW_RESET
        self.dds_ftw = FTW_RESET
        self.step = 0
        self.target_word = FTW_RESET
        self.target_flags = 0
        self.dds_valid = 0
        self.pending = None
        self.last = {}

    # One epoch of mclk_d4 edges
    def epoch(self, kalman, config):
        out = EpochOutputs()
        for edge in range(EPOCH_EDGES):
            steer_diff = self.dds_ftw - self.nominal
            self.steer_phase = (self.steer_phase + steer_diff) & MASK64

            if edge == 0:
                self._handoff(kalman)
            elif edge == 1:
                self.nominal = config.dds_nominal & MASK48
                self.dds_ftw = (self.dds_ftw + self.step) & MASK48
            elif edge < EPOCH_EDGES - 1:
                self.dds_ftw = (self.dds_ftw + self.step) & MASK48
            else:
                self.dds_ftw = self.target_word
            out.dds_ftw.append(self.dds_ftw)

        self.pending = self._compute(config)
        out.target_word = self.target_word
        out.target_flags = self.target_flags
        out.dds_valid = self.dds_valid
        return out

    def _handoff(self, kalman):
        if self.pending is not None:
            word, flags = self.pending
            delta = word - self.target_word
            self.step = divide_toward_zero(delta, EPOCH_EDGES)
            self.dds_ftw = (self.target_word + self.step) & MASK48
            self.target_word = word
            self.target_flags = flags
            self.dds_valid = 1
            self.pending = None
        else:
            self.step = 0

        self.steer_snapshot = self.steer_phase
        self.previous_phase = list(self.captured.phase)
        self.previous_valid = list(self.captured.valid)
        self.previous_seeded = list(self.captured.seeded)
        self.captured = KalmanResults(*(list(getattr(kalman, name)) for name in
                                         ("phase", "freq", "var", "valid", "jump", "seeded")))

    # Weights, timescale and servo of one captured result
    def _compute(self, config):
        cap = self.captured
        channels = range(self.channels)
        weight_factor = [config.weight[c] & 0xFFFF for c in channels]
        usable = [bool(config.enable[c] and cap.valid[c] and self.previous_valid[c]
                       and not cap.jump[c] and not (cap.seeded[c] and not self.previous_seeded[c])
                       and weight_factor[c])
                  for c in channels]
        any_jump = any(config.enable[c] and cap.jump[c] for c in channels)
        variance = [max(cap.var[c] & MASK32, 1) for c in channels]

        # Weight from a 16-bit variance mantissa, scaled by the exponent above the smallest
        exponent = [v.bit_length() - 1 for v in variance]
        smallest = min([exponent[c] for c in channels if usable[c]], default=31)
        weights = []
        for c in channels:
            if usable[c]:
                mantissa = (variance[c] << 15) >> exponent[c]
                weights.append(((weight_factor[c] << 23) // mantissa) >> (exponent[c] - smallest))
            else:
                weights.append(0)
        weight_sum = sum(weights)

        phase_sum = 0
        freq_sum = 0
        for c in channels:
            phase_sum += weights[c] * signed(cap.phase[c] - self.previous_phase[c], 32)
            freq_sum += weights[c] * signed(cap.freq[c], 32)

        # Advance the timescale
        if any(usable):
            mean_phase = divide_toward_zero(phase_sum << 16, weight_sum)
            mean_freq = divide_toward_zero(freq_sum << (16 - self.freq_frac), weight_sum)
            self.timescale_phase = (self.timescale_phase + mean_phase) & MASK48
            self.timescale_freq = mean_freq
        else:
            self.timescale_phase = (self.timescale_phase + self.timescale_freq) & MASK48

        # Servo
        error = signed(self.timescale_phase - (self.steer_snapshot >> 16), 48)
        error, saturated = clamp(error >> 8, -(1 << 23), (1 << 23) - 1)
        kp = config.servo_kp & 0xFF_FFFF
        ki = config.servo_ki & 0xFF_FFFF
        proportional = (error * kp) >> 8
        self.integral, integral_clamped = clamp(self.integral + error * ki, -(1 << 63), (1 << 63) - 1)
        correction = (self.timescale_freq << 7) + proportional + (self.integral >> 16)
        word, word_clamped = clamp((config.dds_nominal & MASK48) + correction, 0, MASK48)
        saturated = saturated or integral_clamped or word_clamped

        flags = FLAG_RESULT
        flags |= FLAG_JUMP if any_jump else 0
        flags |= FLAG_NO_CHANNEL if not any(usable) else 0
        flags |= FLAG_SATURATED if saturated else 0
        self.last = dict(usable=usable, weights=weights, error=error, correction=correction)
        return word, flags


def log_entry(target_word, epoch_number, target_flags):
    return ((target_word & MASK48) << 16) | ((epoch_number & 0xFFF) << 4) | (target_flags & 0xF)


class SteerLog:
    """Contents of u_log and log_ptr, one write per epoch at epoch count LOG_WRITE_COUNT."""

    def __init__(self):
        self.entries = {}
        self.log_ptr = 0

    def write(self, target_word, epoch_number, target_flags):
        self.entries[self.log_ptr] = log_entry(target_word, epoch_number, target_flags)
        self.log_ptr = (self.log_ptr + 1) % LOG_DEPTH

    def read_word(self, address):
        """Window read at ahb_addr = {index[8:0], high_word}."""
        entry = self.entries.get(address >> 1)
        if entry is None:
            return None
        return (entry >> 32) & MASK32 if address & 1 else entry & MASK32


def run(kalman_by_epoch, config_by_epoch, channels=4, freq_frac=FREQ_FRAC):
    """Run epochs 0..N-1 from reset.

    kalman_by_epoch[m] is the Kalman result held at the end of epoch m, config_by_epoch[m]
    the active configuration of epoch m. Returns the outputs of epochs 1..N-1 and the log.
    """
    ensemble = Ensemble(channels, freq_frac)
    log = SteerLog()
    log.write(ensemble.target_word, 0, ensemble.target_flags)
    outputs = []
    for epoch_number in range(1, len(config_by_epoch)):
        out = ensemble.epoch(kalman_by_epoch[epoch_number - 1], config_by_epoch[epoch_number])
        outputs.append(out)
        log.write(out.target_word, epoch_number, out.target_flags)
    return outputs, log
