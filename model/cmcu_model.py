#!/usr/bin/env python3
"""CMCU block model, one measurement epoch at a time.

The model strings the unit models together: ADC samples -> phasemeters
(measure.Phasemeter, cycle model) -> CORDIC and unwrap -> history ->
Kalman engine (kalman.KalmanEngine) -> ensemble (ensemble.Ensemble) ->
dds_ftw and the steering log. It also keeps the staging bank, the commit
timing and the status registers as software sees them.

Time is counted in mclk cycles from the first cycle in which the epoch
counter runs after mrst_n (absolute count 0 = epoch 0, count 0). Sample s
of an ADC stream is the one captured at the mclk_d2 edge where the absolute
count reaches 2s. Value m of the DDS stream is the word that dds_ftw holds
while the absolute count is 4m to 4m + 3.

Use:

    block = Cmcu(channels=4)
    block.write(address, value)      # staging write, as over AHB
    block.commit()                   # applies at the next epoch boundary
    result = block.run_epoch(samples, valids)
"""

import pathlib
import sys
from copy import deepcopy

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import ensemble  # noqa: E402
import kalman  # noqa: E402
import measure  # noqa: E402

EPOCH = 2048
SAMPLES = EPOCH // 2
EDGES_D4 = EPOCH // 4
MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1

# register map
ID = 0x0000
CONFIG = 0x0004
STATUS = 0x0008
COMMIT = 0x000C
IRQ_STATUS = 0x0010
IRQ_ENABLE = 0x0014
TEST = 0x0018
EPOCH_NUMBER = 0x001C
HIST_PTR = 0x0020
LOG_PTR = 0x0024
UPDATE_CYCLES = 0x0028
CHANNEL_STATUS = 0x002C
CTRL = 0x0040
NCO_FTW = 0x0044
SERVO_KP = 0x0048
SERVO_KI = 0x004C
DDS_NOMINAL_LO = 0x0050
DDS_NOMINAL_HI = 0x0054
WEIGHT = 0x0060
PHASE_OFFSET = 0x0080
KPARAM = 0x0100
KRAM_A = 0x1000
KRAM_B = 0x1400
LOG = 0x2000
HIST = 0x4000

ID_VALUE = 0x434D4355

# Staging reset values that the control section leaves to the block: all
# channels off and the NCO stopped until software commits a setting.
CTRL_RESET = 0
NCO_FTW_RESET = 0

# d2 edges after mrst_n in which the phasemeters are still in reset
D2_RESET_EDGES = 2


class Config:
    """One configuration set: the staging bank or the active configuration."""

    def __init__(self, channels):
        self.channels = channels
        self.ch_enable = CTRL_RESET
        self.nco_ftw = NCO_FTW_RESET
        self.servo_kp = ensemble.SERVO_KP_RESET
        self.servo_ki = ensemble.SERVO_KI_RESET
        self.dds_nominal = ensemble.FTW_RESET
        self.weight = [ensemble.WEIGHT_RESET] * channels
        self.phase_offset = [0] * channels
        self.kparam = [list(kalman.KPARAM_DEFAULTS) for _ in range(channels)]

    def copy(self):
        other = Config(self.channels)
        other.ch_enable = self.ch_enable
        other.nco_ftw = self.nco_ftw
        other.servo_kp = self.servo_kp
        other.servo_ki = self.servo_ki
        other.dds_nominal = self.dds_nominal
        other.weight = list(self.weight)
        other.phase_offset = list(self.phase_offset)
        other.kparam = [list(words) for words in self.kparam]
        return other

    def registers(self):
        """(address, value) of every staging register, as read over AHB."""
        values = [
            (CTRL, self.ch_enable),
            (NCO_FTW, self.nco_ftw),
            (SERVO_KP, self.servo_kp),
            (SERVO_KI, self.servo_ki),
            (DDS_NOMINAL_LO, self.dds_nominal & MASK32),
            (DDS_NOMINAL_HI, self.dds_nominal >> 32),
        ]
        for c in range(self.channels):
            values.append((WEIGHT + 4 * c, self.weight[c]))
        for c in range(self.channels):
            values.append((PHASE_OFFSET + 4 * c, self.phase_offset[c]))
        for c in range(self.channels):
            for k in range(8):
                values.append((KPARAM + 0x20 * c + 4 * k, self.kparam[c][k]))
        return values

    def write(self, address, value):
        value &= MASK32
        if address == CTRL:
            self.ch_enable = value & ((1 << self.channels) - 1)
        elif address == NCO_FTW:
            self.nco_ftw = value
        elif address == SERVO_KP:
            self.servo_kp = value
        elif address == SERVO_KI:
            self.servo_ki = value
        elif address == DDS_NOMINAL_LO:
            self.dds_nominal = (self.dds_nominal & ~MASK32 & MASK48) | value
        elif address == DDS_NOMINAL_HI:
            self.dds_nominal = (self.dds_nominal & MASK32) | ((value & 0xFFFF) << 32)
        elif WEIGHT <= address < WEIGHT + 4 * self.channels:
            self.weight[(address - WEIGHT) // 4] = value
        elif PHASE_OFFSET <= address < PHASE_OFFSET + 4 * self.channels:
            self.phase_offset[(address - PHASE_OFFSET) // 4] = value
        elif KPARAM <= address < KPARAM + 0x20 * self.channels:
            c, k = divmod(address - KPARAM, 0x20)
            self.kparam[c][k // 4] = value
        else:
            raise ValueError("not a staging register: %04x" % address)

    def enabled(self, c):
        return (self.ch_enable >> c) & 1

    def ensemble_config(self):
        return ensemble.Config([self.enabled(c) for c in range(self.channels)], list(self.weight),
                               self.servo_kp, self.servo_ki, self.dds_nominal)

    def kparam_words(self):
        return [word for words in self.kparam for word in words]


class EpochResult:
    """What one epoch shows at the ports and through the register windows."""

    def __init__(self, epoch):
        self.epoch = epoch
        self.history = []
        self.meas_phase = []
        self.meas_ok = []
        self.kalman = []
        self.ram_a = []
        self.ram_b = []
        self.dds = []
        self.log_entry = 0
        self.jump = 0
        self.channel_status = 0
        self.disturbed = False


class Cmcu:
    """The block from reset (both resets released together)."""

    def __init__(self, channels=4):
        self.channels = channels
        self.staging = Config(channels)
        self.active = Config(channels)
        self.commit_pending = False
        self.epoch = 0
        self.nco = measure.Nco()
        self.nco_words = [(0, 0)] * (EPOCH + 2)
        self.previous_ftw = NCO_FTW_RESET
        self.phasemeters = [measure.Phasemeter() for _ in range(channels)]
        self.unwrap = [measure.Unwrap() for _ in range(channels)]
        self.meas_phase = [0] * channels
        self.held = [(0, 0, False)] * channels
        self.engine = kalman.KalmanEngine(channels)
        self.ensemble = ensemble.Ensemble(channels)
        self.log = ensemble.SteerLog()
        self.kalman_held = ensemble.KalmanResults.reset(channels)
        self.d2_edges = 0
        self.hist_ptr = 0
        self.history = {}
        self.irq_status = 0
        self.results = []

    # software side
    def write(self, address, value):
        self.staging.write(address, value)

    def commit(self):
        self.commit_pending = True

    def hreset(self):
        """hresetn alone outside a parameter load: the staging bank returns to its reset values."""
        self.staging = Config(self.channels)
        self.irq_status = 0

    def window_word(self, address):
        """Word that a window read of address returns between the log write (count 1,025) and the end of the epoch.

        The Kalman RAMs then hold the words of the last engine run, and the history and the log hold the entries of
        this epoch and of those before it. Entries not written since reset give None.
        """
        if KRAM_A <= address < KRAM_A + 0x400:
            return self.engine.ram_a[(address - KRAM_A) >> 2]
        if KRAM_B <= address < KRAM_B + 0x400:
            return self.engine.ram_b[(address - KRAM_B) >> 2]
        if LOG <= address < LOG + 0x1000:
            return self.log.read_word((address - LOG) >> 2)
        if HIST <= address < HIST + 0x800 * self.channels:
            channel, index = divmod((address - HIST) >> 2, 0x200)
            return self.history.get((channel, index))
        raise ValueError("not a window address: %04x" % address)

    def hreset_window_read(self, address):
        """hresetn asserted while a window read of address is open.

        The transfer is lost with the bus reset, so it gives no word. The MCLK side finishes the unit read and drops
        its data, so the next read returns its own word (window_word), and the staging bank takes its reset values.
        """
        # reject an address outside the windows
        self.window_word(address)
        self.hreset()
        return None

    # one epoch
    def run_epoch(self, samples, valids, disturbed=False, held_edges=()):
        """Run epoch self.epoch.

        samples[s] is a list of per-channel ADC values and valids[s] the
        adc_valid bit for absolute sample s; the lists cover at least the
        samples of this epoch. disturbed marks an epoch touched by a divider
        hold or a stuck flag, and held_edges lists the mclk_d2 edges of the
        epoch (1 .. 1024, 1024 being the dump) that a hold of mclk_d2 removes.
        """
        epoch = self.epoch
        result = EpochResult(epoch)
        result.disturbed = disturbed

        # commit at the boundary
        params_loaded = False
        if self.commit_pending:
            self.active = self.staging.copy()
            self.commit_pending = False
            params_loaded = True
        if params_loaded:
            self.engine.load_params(self.active.kparam_words())
        active = self.active

        # CORDIC, unwrap and history on the dump of the previous epoch
        for c in range(self.channels):
            i_word, q_word, valid = self.held[c]
            ok = bool(valid and active.enabled(c))
            if ok:
                angle = measure.cordic_angle(i_word, q_word)
                self.unwrap[c].update(angle, True)
            phase = measure.output_phase(self.unwrap[c].phase, active.phase_offset[c])
            self.meas_phase[c] = phase
            result.meas_phase.append(phase)
            result.meas_ok.append(int(ok))
            word = measure.history_word(phase, ok)
            result.history.append(word)
            self.history[(c, self.hist_ptr)] = word
        self.hist_ptr = (self.hist_ptr + 1) % 512

        # Kalman engine
        enable = [active.enabled(c) for c in range(self.channels)]
        outputs = self.engine.run_epoch(list(self.meas_phase), list(result.meas_ok), enable)
        result.kalman = outputs
        result.ram_a = list(self.engine.ram_a)
        result.ram_b = list(self.engine.ram_b)
        for c, output in enumerate(outputs):
            if output["jump"]:
                result.jump |= 1 << c
            if result.meas_ok[c]:
                result.channel_status |= 1 << c
            if output["seeded"]:
                result.channel_status |= 1 << (8 + c)
        self.irq_status |= result.jump

        # ensemble: the hand-off at this epoch's start takes the previous epoch's results
        if epoch == 0:
            result.dds = [ensemble.FTW_RESET] * EDGES_D4
            self.log.write(self.ensemble.target_word, 0, self.ensemble.target_flags)
        else:
            out = self.ensemble.epoch(self.kalman_held, active.ensemble_config())
            result.dds = list(out.dds_ftw)
            self.log.write(out.target_word, epoch, out.target_flags)
        result.log_entry = self.log.entries[(self.log.log_ptr - 1) % ensemble.LOG_DEPTH]
        self.kalman_held = ensemble.KalmanResults(
            *([output[name] for output in outputs] for name in ("phase", "freq", "var", "valid", "jump", "seeded")))

        # NCO and phasemeters over this epoch's mclk cycles
        base = epoch * EPOCH
        words = self.nco_words
        # the loaded configuration is present from count 1, so the NCO step at count 0 still takes the old word
        for count in range(EPOCH):
            ftw = self.previous_ftw if count == 0 else active.nco_ftw
            words[count + 1] = self.nco.step(count & 1, ftw)
        self.previous_ftw = active.nco_ftw
        for j in range(1, SAMPLES + 1):
            sample = base // 2 + j
            if j in held_edges:
                continue
            self.d2_edges += 1
            if self.d2_edges <= D2_RESET_EDGES:
                continue
            # the edge at count 2j captures the word shown during count 2j - 1
            sin, cos = words[2 * j - 1]
            dump = j == SAMPLES
            valid = valids[sample] if sample < len(valids) else 0
            for c in range(self.channels):
                value = samples[sample][c] if sample < len(samples) else 0
                self.phasemeters[c].step(value, valid, active.enabled(c), sin, cos, dump=dump,
                                         disturbed=disturbed and dump)
        for c in range(self.channels):
            meter = self.phasemeters[c]
            # A hold over the boundary removes the dump. The words of the dump before stay, but the
            # measurement of a disturbed epoch is invalid.
            if SAMPLES in held_edges:
                self.held[c] = self.held[c][:2] + (False,)
                continue
            # run a copy through the comb stages that follow the dump
            copy = deepcopy(meter)
            for _ in range(4):
                output = copy.step(0, 0, 0, 0, 0)
            self.held[c] = output
        words[0] = words[EPOCH]

        self.results.append(result)
        self.epoch += 1
        return result


def beat_stream(channels, epochs, notes, valid=None):
    """ADC stream of beat notes for absolute samples 0 .. epochs * 1024.

    notes[c] is (amplitude, frequency word per sample, start phase word,
    noise amplitude, list of (first sample, phase step word)). valid, if
    given, is a function of the sample number.
    """
    count = epochs * SAMPLES + 1
    columns = []
    for c in range(channels):
        amplitude, frequency, phase, noise, steps = notes[c]
        values = []
        start = 0
        boundaries = sorted(steps) + [(count, 0)]
        offset = phase
        for first, step in boundaries:
            if first > start:
                noise_values = measure.noise_sequence(first - start, 1000 * c + start + 1, noise) if noise else None
                values += measure.beat_samples(amplitude, frequency, offset, first - start, start, noise_values)
            offset = (offset + step) & MASK32
            start = first
        columns.append(values[:count])
    samples = [[columns[c][s] for c in range(channels)] for s in range(count)]
    valids = [1 if valid is None else int(valid(s)) for s in range(count)]
    return samples, valids


if __name__ == "__main__":
    import time
    started = time.time()
    block = Cmcu()
    notes = [(6000, 0x10000000 + 5000 * (c + 1), 0x1000000 * c, 3, []) for c in range(4)]
    samples, valids = beat_stream(4, 8, notes)
    block.write(CTRL, 0xF)
    block.write(NCO_FTW, 0x10000000)
    block.commit()
    for epoch in range(8):
        result = block.run_epoch(samples, valids)
        print("epoch %d: history %s, dds %012x" % (epoch, " ".join("%08x" % w for w in result.history),
                                                     result.dds[-1]))
    print("%.2f s" % (time.time() - started))
