# Test case generator

import argparse
import copy
import math
import pathlib
import random
import sys
import tempfile

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import paut_model as model  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES_FOLDER = ROOT / "tests" / "cases"

PULSE = (0.2, 0.55, 0.85, 1.0, 0.9, 0.6, 0.25)


class CaseBuilder:
    def __init__(self, name, seed, link_period_ns=model.LINK_PERIOD_NS):
        self.name = name
        self.rng = random.Random(seed)
        self.link_period = link_period_ns
        self.commands = []
        self.model_commands = None
        self.goals = []

    # Raw commands

    def beat(self, data, start=0, kind=0):
        self.commands.append(model.Command(model.OPCODE_BEAT, 0, start, kind, data))

    def idle(self, count):
        if count > 0:
            self.commands.append(model.Command(model.OPCODE_IDLE, count))

    def trigger(self):
        self.commands.append(model.Command(model.OPCODE_TRIGGER))

    def reset(self, cycles):
        self.commands.append(model.Command(model.OPCODE_RESET, cycles))

    def wait(self, count):
        self.commands.append(model.Command(model.OPCODE_WAIT, count))

    def memory_test(self, select=model.ALL_SRAMS):
        self.commands.append(model.Command(model.OPCODE_MEMORY_TEST, select))

    def memory_test_end(self):
        self.commands.append(model.Command(model.OPCODE_MEMORY_TEST_END))

    def end(self):
        self.commands.append(model.Command(model.OPCODE_END))

    def cycles(self, nanoseconds):
        return math.ceil(nanoseconds / self.link_period)

    # Frames

    def frame(self, samples):
        first, second = model.frame_beats(samples)
        self.beat(first, start=1)
        self.beat(second)

    def frames(self, frames, burst=0, gap=0):
        for index, samples in enumerate(frames):
            if burst and index and index % burst == 0:
                self.idle(gap)
            self.frame(samples)

    def partial_frame(self, samples):
        first, _ = model.frame_beats(samples)
        self.beat(first, start=1)

    # Packets

    def junk(self, width):
        return self.rng.getrandbits(width)

    def packet(self, packet_type, address, words, header_junk=False, cut_after=None):
        count = len(words) - 1
        header = model.packet_header(packet_type, count, address)
        if header_junk:
            header |= self.junk(4) << 4 | self.junk(5) << 11 | self.junk(55) << 25
        self.beat(header, start=1, kind=1)

        # Send payload beats with junk in the unused bits
        padded = list(words) + ([self.junk(32)] if len(words) % 2 else [])
        beats = len(padded) // 2
        for index in range(beats):
            if cut_after is not None and index == cut_after:
                return
            data = padded[2 * index] | self.junk(8) << 32 | padded[2 * index + 1] << 40 | self.junk(8) << 72
            self.beat(data)

    def registers(self, words, address=0):
        self.packet(model.PACKET_REGISTER, address, words)

    def laws(self, packet_type, words, address=0):
        for offset in range(0, len(words), 8):
            self.packet(packet_type, address + offset, words[offset:offset + 8])

    def settle(self):
        self.idle(self.cycles(model.PACKET_TO_TRIGGER_NS) + 2)

    # Shots

    def shot(self, frames, before=12, after=16, burst=0, gap=0):
        self.idle(before)
        self.trigger()
        self.idle(after)
        self.frames(frames, burst, gap)

    def require(self, condition, message):
        self.goals.append((bool(condition), message))


# Laws and samples

def ignored_bits(rng, low):
    return rng.getrandbits(32 - low) << low


def random_element_laws(rng, zones, delays=(1, 127), weights=(-2048, 2047), junk=True):
    words = []
    for _ in range(16 * zones):
        delay = rng.randint(*delays)
        fraction = rng.randint(0, 7)
        word = model.element_law_word(delay, fraction, rng.randint(*weights))
        words.append(word | (ignored_bits(rng, 22) if junk else 0))
    return words


def random_line_laws(rng, zones, delays=(1, 255), weights=(-2048, 2047), junk=True):
    words = []
    for _ in range(16 * zones):
        word = model.line_law_word(rng.randint(*delays), rng.randint(*weights))
        words.append(word | (ignored_bits(rng, 20) if junk else 0))
    return words


def echo_element_laws(rng, zones):
    return random_element_laws(rng, zones, (1, 6), (500, 2047))


def echo_line_laws(rng, zones):
    return random_line_laws(rng, zones, (1, 8), (900, 2047))


def clip(value):
    return max(-512, min(511, value))


def echo_frames(rng, count, echoes=(), noise=20, spread=1):
    skew = [rng.randint(0, spread) for _ in range(model.CHANNELS)]
    frames = []
    for n in range(count):
        samples = []
        for channel in range(model.CHANNELS):
            value = rng.randint(-noise, noise)
            for time, amplitude in echoes:
                offset = n - time - skew[channel]
                if 0 <= offset < len(PULSE):
                    value += round(amplitude * PULSE[offset])
            samples.append(clip(value))
        frames.append(samples)
    return frames


def wall_echoes(rng, first, interval, amplitudes):
    times = []
    time = first
    for amplitude in amplitudes:
        times.append((time, amplitude))
        time += interval + rng.randint(-1, 1)
    return times


def noise_frames(rng, count, low=-512, high=511):
    return [[rng.randint(low, high) for _ in range(model.CHANNELS)] for _ in range(count)]


def constant_frames(count, value):
    return [[value] * model.CHANNELS for _ in range(count)]


# Cases

def workload_schedule(case, elements, lines):
    rng = case.rng

    # Configure eight zones of 16 frames with echo tracking
    zones = 8
    setup = dict(elements=elements, lines=lines, zones=zones, quads=4, first=14, last=18,
                 threshold=5000, gate_start=10, gate_length=30, blank=22, shift=8)
    case.registers(model.register_words(**setup))
    case.laws(model.PACKET_ELEMENT_LAW, echo_element_laws(rng, zones))
    case.laws(model.PACKET_LINE_LAW, echo_line_laws(rng, zones))
    case.settle()

    # Send back-to-back windows with back-wall echoes
    plans = [
        (15, 31, (440, 400, 360, 330)),
        (16, 30, (430, 390, 350, 320)),
        (14, 32, (440, 380, 340)),
        (17, 30, (420, 380, 40, 300)),
        (15, 31, ()),
        (16, 31, (450, 410, 370, 340)),
    ]
    for first, interval, amplitudes in plans:
        echoes = wall_echoes(rng, first, interval, amplitudes)
        case.shot(echo_frames(rng, zones * 16, echoes, noise=24))

    # Change the window to three zones of 24 frames
    setup.update(zones=3, quads=6, first=40, last=41, threshold=4500, gate_start=8, gate_length=26, blank=18, shift=7)
    case.idle(24)
    case.registers(model.register_words(**setup))
    case.settle()
    for first, interval, amplitudes in [(10, 22, (420, 380, 340)), (12, 24, (400, 60))]:
        case.shot(echo_frames(rng, 72, wall_echoes(rng, first, interval, amplitudes), noise=24))
    case.idle(8)
    case.end()


def build_workload():
    case = CaseBuilder("workload", seed=101)
    workload_schedule(case, elements=0xFFFF, lines=0xF)

    def goals(chip):
        shots = chip.shots
        records = [record for shot in shots for record in shot.records]
        case.require(len(shots) == 8, "eight windows")
        case.require(sum(record.intervals == 3 for record in records) >= 4, "lines with 3 intervals")
        case.require(any(record.intervals == 2 for record in records), "a line with 2 intervals")
        case.require(any(record.intervals == 1 for record in records), "a line with 1 interval")
        case.require(any(record.first_echo == 0 and record.intervals == 0 for record in records),
                     "a line without an echo")
        case.require(len({shot.mux_sel % 16 for shot in shots}) >= 4, "four aperture starts")
    return case, goals


def build_saturation():
    case = CaseBuilder("saturation", seed=202, link_period_ns=17.3)
    rng = case.rng

    # Configure as for the workload
    zones = 8
    setup = dict(elements=0xFFFF, lines=0xF, zones=zones, quads=4, first=5, last=6,
                 threshold=5000, gate_start=10, gate_length=30, blank=22, shift=8)
    case.registers(model.register_words(**setup))
    case.laws(model.PACKET_ELEMENT_LAW, echo_element_laws(rng, zones))
    case.laws(model.PACKET_LINE_LAW, echo_line_laws(rng, zones))
    case.settle()

    # Stream each window's frames without a gap, just faster than one per slot, so they queue in the FIFO
    plans = [(15, 31, (440, 400, 360, 330)), (16, 30, (430, 390))]
    for index, (first, interval, amplitudes) in enumerate(plans):
        frames = echo_frames(rng, zones * 16, wall_echoes(rng, first, interval, amplitudes), noise=24)
        if index:
            case.wait(24)
            case.trigger()
            case.idle(16)
            case.frames(frames)
        else:
            case.shot(frames)
    case.idle(8)
    case.end()

    def goals(chip):
        case.require(len(chip.shots) == 2, "two windows")
        case.require(any(record.intervals == 3 for record in chip.shots[0].records), "a line with 3 intervals")
    return case, goals


def build_partial():
    # Run the workload's schedule, seed included, with elements 0 to 7 and line 0 alone
    case = CaseBuilder("partial", seed=101)
    workload_schedule(case, elements=0x00FF, lines=0x1)

    def goals(chip):
        case.require(len(chip.shots) == 8, "eight windows")
        case.require(all(shot.settings.line_enables == 1 for shot in chip.shots), "line 0 alone")
        case.require(all(shot.settings.element_enables == 0x00FF for shot in chip.shots), "elements 0 to 7")
        case.require(any(shot.records[0].intervals >= 2 for shot in chip.shots), "a record with 2 or more intervals")
    return case, goals


def build_idle():
    case = CaseBuilder("idle", seed=404)
    rng = case.rng

    # Configure fully, then stream frames without a trigger
    zones = 4
    setup = dict(elements=0xFFFF, lines=0xF, zones=zones, quads=4, first=0, last=15,
                 threshold=9000, gate_start=12, gate_length=44, blank=16, shift=8)
    case.registers(model.register_words(**setup))
    case.laws(model.PACKET_ELEMENT_LAW, echo_element_laws(rng, zones))
    case.laws(model.PACKET_LINE_LAW, echo_line_laws(rng, zones))
    case.settle()
    case.frames(echo_frames(rng, 1000, wall_echoes(rng, 200, 150, (400, 300, 200)), noise=40))
    case.idle(8)
    case.end()

    def goals(chip):
        case.require(not chip.shots, "no window")
    return case, goals


def build_laws():
    case = CaseBuilder("laws", seed=505)
    rng = case.rng
    zones = 4
    setup = dict(elements=0xFFFF, lines=0xF, zones=zones, quads=4, first=3, last=9,
                 threshold=5000, gate_start=8, gate_length=26, blank=21, shift=8)

    def shot_frames():
        echoes = wall_echoes(rng, rng.randint(14, 16), rng.randint(25, 27), (430, 390))
        return echo_frames(rng, zones * 16, echoes, noise=24)

    def new_laws():
        elements = echo_element_laws(rng, zones)
        lines = echo_line_laws(rng, zones)
        case.laws(model.PACKET_ELEMENT_LAW, elements)
        case.laws(model.PACKET_LINE_LAW, lines)

    # Refuse triggers before any law is written, past the count limit
    case.registers(model.register_words(**setup))
    case.settle()
    for _ in range(260):
        case.trigger()
        case.idle(6)

    # Write laws and take the first shot
    new_laws()
    case.settle()
    case.shot(shot_frames())

    # Rewrite every law for fewer elements, refuse a trigger inside the gap
    case.idle(20)
    setup.update(elements=0x0F0F, lines=0x3)
    case.registers(model.register_words(**setup))
    new_laws()
    case.idle(5)
    case.trigger()
    case.settle()
    case.shot(shot_frames())

    # Enable everything with a register packet alone
    case.idle(20)
    setup.update(elements=0xFFFF, lines=0xF)
    case.registers(model.register_words(**setup))
    case.settle()
    case.shot(shot_frames())

    # Refuse a trigger while disabled, then accept one
    case.idle(20)
    case.registers([0], address=model.CONTROL)
    case.settle()
    case.trigger()
    case.idle(8)
    case.registers([1], address=model.CONTROL)
    case.idle(3)
    case.trigger()
    case.settle()
    frames = shot_frames()
    case.shot(frames[:30], after=16)

    # Refuse a trigger well inside the window
    case.trigger()
    case.idle(8)
    case.frames(frames[30:])

    # Rewrite zone 0 alone and take one more shot
    case.idle(20)
    case.laws(model.PACKET_ELEMENT_LAW, echo_element_laws(rng, 1))
    case.laws(model.PACKET_LINE_LAW, echo_line_laws(rng, 1))
    case.settle()
    case.shot(shot_frames())
    case.idle(8)
    case.end()

    def goals(chip):
        statuses = [shot.status for shot in chip.shots]
        case.require(len(chip.shots) == 5, "five windows")
        case.require(statuses[0][1] == 255, "refused count held at 255")
        case.require(statuses[1][1] == 1, "trigger inside the gap refused")
        case.require(statuses[3][1] == 3, "disabled, gap and in-window triggers refused")
        case.require(chip.shots[1].settings.element_enables == 0x0F0F, "fewer elements in the second shot")
        case.require(chip.shots[2].settings.element_enables == 0xFFFF, "all elements in the third shot")
    return case, goals


def build_packets():
    case = CaseBuilder("packets", seed=606)
    rng = case.rng
    zones = 3
    setup = dict(elements=0xFFFF, lines=0xF, zones=zones, quads=4, first=60, last=2,
                 threshold=5000, gate_start=8, gate_length=26, blank=21, shift=8)

    def shot_frames():
        echoes = wall_echoes(rng, rng.randint(6, 8), rng.randint(25, 27), (430, 390))
        return echo_frames(rng, zones * 16, echoes, noise=24)

    # Configure with junk in the ignored header bits
    words = model.register_words(**setup)
    case.packet(model.PACKET_REGISTER, 0, words, header_junk=True)
    case.laws(model.PACKET_ELEMENT_LAW, echo_element_laws(rng, zones))
    case.laws(model.PACKET_LINE_LAW, echo_line_laws(rng, zones))
    case.settle()
    case.shot(shot_frames())

    # Trigger in the middle of a law packet
    case.settle()
    replacement = echo_element_laws(rng, 1)
    case.beat(model.packet_header(model.PACKET_ELEMENT_LAW, 7, 0), start=1, kind=1)
    case.trigger()
    for index in range(4):
        case.beat(replacement[2 * index] | replacement[2 * index + 1] << 40)
    case.idle(12)
    case.frames(shot_frames())

    # Cut packets with a frame and with another packet
    case.idle(40)
    case.packet(model.PACKET_ELEMENT_LAW, 16, replacement, cut_after=2)
    case.frame(noise_frames(rng, 1)[0])
    case.packet(model.PACKET_LINE_LAW, 0, random_line_laws(rng, 1)[:8], cut_after=1)
    case.packet(model.PACKET_REGISTER, model.THRESHOLD, [7000])

    # Drop packets of unknown types
    case.packet(3, 0, [0, 0])
    case.packet(15, model.ENABLES, [0x1, 0x1, 0x1])

    # Write unlisted registers and wrap the law address
    case.packet(model.PACKET_REGISTER, 8, [rng.getrandbits(32) for _ in range(8)])
    case.packet(model.PACKET_REGISTER, 510, [rng.getrandbits(32), rng.getrandbits(32), 1, 0xFFF3FFFF, 0x5A0B8462])
    wrapped = echo_element_laws(rng, 1)[:8]
    case.laws(model.PACKET_ELEMENT_LAW, wrapped, address=508)
    case.settle()
    case.shot(shot_frames())

    # Drop a register packet inside a window
    case.idle(20)
    frames = shot_frames()
    case.shot(frames[:20])
    case.registers([11], address=model.ENVELOPE)
    case.frames(frames[20:])

    # Drop packets past the count limit
    case.idle(40)
    for _ in range(300):
        case.beat(model.packet_header(model.PACKET_LINE_LAW, 3, 0), start=1, kind=1)
    case.frame(noise_frames(rng, 1)[0])
    case.idle(40)
    case.shot(shot_frames())
    case.idle(8)
    case.end()

    def goals(chip):
        statuses = [shot.status for shot in chip.shots]
        case.require(len(chip.shots) == 5, "five windows")
        case.require(statuses[1][0] == 1, "law packet dropped by the trigger")
        case.require(statuses[2][0] == 4, "two cut packets and two unknown types dropped")
        case.require(statuses[3][0] == 1, "register packet dropped inside the window")
        case.require(statuses[4][0] == 255, "dropped count held at 255")
        case.require(chip.shots[2].settings.threshold == 7000, "packet after a cut one committed")
        case.require(chip.shots[2].settings.line_enables == 0x3, "register write wrapped past 511")
        case.require(chip.shots[2].settings.zones == 3, "ignored register bits")
        case.require(chip.shots[4].settings.shift == 8, "register packet inside a window not applied")
    return case, goals


def build_delays():
    case = CaseBuilder("delays", seed=707)
    rng = case.rng

    # Use the largest delays over a 448-frame window
    zones = 4
    setup = dict(elements=0xFFFF, lines=0xF, zones=zones, quads=28, first=7, last=8,
                 threshold=2000, gate_start=360, gate_length=40, blank=10, shift=6)
    case.registers(model.register_words(**setup))
    elements = []
    lines = []
    for zone in range(zones):
        largest = zone in (0, 3)
        element_delays = (127, 127) if largest else (96, 127)
        line_delays = (255, 255) if largest else (200, 255)
        elements += random_element_laws(rng, 1, element_delays, (-2048, 2047))
        lines += random_line_laws(rng, 1, line_delays, (-2048, 2047))
    case.laws(model.PACKET_ELEMENT_LAW, elements)
    case.laws(model.PACKET_LINE_LAW, lines)
    case.settle()

    # Precede each window with full-scale samples
    frame_count = zones * 28 * 4
    case.frames(noise_frames(rng, 140, -512, 511))
    for _ in range(2):
        quiet = echo_frames(rng, frame_count - 150, wall_echoes(rng, 10, 30, (300, 250)), noise=60)
        case.shot(quiet + noise_frames(rng, 150, -512, 511))

    # Take the x[-1] case with delay fields of zero and large fractions
    case.idle(20)
    setup.update(zones=2, quads=4, threshold=4000, gate_start=0, gate_length=16, blank=4, shift=5)
    case.registers(model.register_words(**setup))
    elements = [model.element_law_word(0, 7, rng.randint(-2048, 2047)) for _ in range(32)]
    lines = [model.line_law_word(0, rng.randint(-2048, 2047)) for _ in range(32)]
    case.laws(model.PACKET_ELEMENT_LAW, elements)
    case.laws(model.PACKET_LINE_LAW, lines)
    case.settle()
    case.frames(noise_frames(rng, 30, -512, 511))
    case.shot(noise_frames(rng, 32, -512, 511))

    # Reach the widest sums with full-scale samples and weights
    case.idle(20)
    setup.update(threshold=65536, gate_start=0, gate_length=64, blank=8, shift=8)
    case.registers(model.register_words(**setup))
    elements = [model.element_law_word(1, 0, -2048) for _ in range(32)]
    lines = [model.line_law_word(1, -2048) for _ in range(32)]
    case.laws(model.PACKET_ELEMENT_LAW, elements)
    case.laws(model.PACKET_LINE_LAW, lines)
    case.settle()
    case.shot(constant_frames(32, -512))

    # Track with a zero blank, so each gate opens one sample after its echo
    case.idle(20)
    zones = 6
    setup = dict(elements=0x00FF, lines=0x1, zones=zones, quads=4, first=0, last=2,
                 threshold=3000, gate_start=10, gate_length=30, blank=0, shift=7)
    case.registers(model.register_words(**setup))
    case.laws(model.PACKET_ELEMENT_LAW, echo_element_laws(rng, zones))
    case.laws(model.PACKET_LINE_LAW, echo_line_laws(rng, zones))
    case.settle()
    case.shot(echo_frames(rng, zones * 16, wall_echoes(rng, 15, 30, (440, 400)), noise=24))
    case.idle(8)
    case.end()

    def goals(chip):
        case.require(len(chip.shots) == 5, "five windows")
        case.require(chip.shots[3].records[0].intervals >= 1, "full-scale echo found at the top threshold")
        last = chip.shots[4].records[0]
        case.require(last.intervals == 3 and last.span == 3, "zero blank: four echoes one sample apart")
    return case, goals


def build_link_phase():
    case = CaseBuilder("link_phase", seed=808)
    rng = case.rng
    zones = 3
    setup = dict(elements=0xFFFF, lines=0xF, zones=zones, quads=4, first=0, last=63,
                 threshold=5000, gate_start=8, gate_length=26, blank=21, shift=8)
    case.registers(model.register_words(**setup))
    case.laws(model.PACKET_ELEMENT_LAW, echo_element_laws(rng, zones))
    case.laws(model.PACKET_LINE_LAW, echo_line_laws(rng, zones))
    case.settle()

    def shot_frames():
        echoes = wall_echoes(rng, rng.randint(6, 8), rng.randint(25, 27), (430, 390))
        return echo_frames(rng, zones * 16, echoes, noise=24)

    # Shift the frame phase against the trigger
    for before, after in [(12, 16), (13, 17), (12, 17), (13, 16)]:
        case.frames(noise_frames(rng, 6))
        case.shot(shot_frames(), before=before, after=after)
        case.idle(20)

    # Break frames inside a window and add idle beats
    frames = shot_frames()
    case.shot(frames[:8])
    case.partial_frame(noise_frames(rng, 1)[0])
    case.frames(frames[8:16])
    case.idle(1)
    case.frames(frames[16:20])
    case.beat(rng.getrandbits(80))
    case.beat(rng.getrandbits(80))
    case.frames(frames[20:30])
    case.idle(3)
    case.partial_frame(noise_frames(rng, 1)[0])
    case.partial_frame(noise_frames(rng, 1)[0])
    case.frames(frames[30:])

    # Cut a frame with a packet between windows
    case.idle(40)
    case.partial_frame(noise_frames(rng, 1)[0])
    case.registers([9000], address=model.THRESHOLD)
    case.settle()
    case.shot(shot_frames())

    # Count partial frames past the limit
    case.idle(40)
    for samples in noise_frames(rng, 300):
        case.partial_frame(samples)
    case.idle(40)
    case.shot(shot_frames())
    case.idle(8)
    case.end()

    def goals(chip):
        statuses = [shot.status for shot in chip.shots]
        case.require(len(chip.shots) == 7, "seven windows")
        case.require(statuses[4][2] == 3, "three partial frames inside a window")
        case.require(statuses[5][2] == 1, "frame cut by a packet")
        case.require(statuses[6][2] == 255, "partial count held at 255")
        case.require(chip.shots[5].settings.threshold == 9000, "packet after a partial frame committed")
    return case, goals


def build_reset():
    case = CaseBuilder("reset", seed=909)
    rng = case.rng
    zones = 3
    setup = dict(elements=0xFFFF, lines=0xF, zones=zones, quads=4, first=20, last=22,
                 threshold=5000, gate_start=8, gate_length=26, blank=21, shift=8)

    def configure():
        case.registers(model.register_words(**setup))
        case.laws(model.PACKET_ELEMENT_LAW, echo_element_laws(rng, zones))
        case.laws(model.PACKET_LINE_LAW, echo_line_laws(rng, zones))
        case.settle()

    def shot_frames():
        echoes = wall_echoes(rng, rng.randint(6, 8), rng.randint(25, 27), (430, 390))
        return echo_frames(rng, zones * 16, echoes, noise=24)

    # Reset during a law packet
    configure()
    case.shot(shot_frames())
    case.idle(20)
    words = random_element_laws(rng, 1)[:8]
    case.packet(model.PACKET_ELEMENT_LAW, 0, words, cut_after=2)
    case.reset(16)
    for index in range(2, 4):
        case.beat(words[2 * index] | words[2 * index + 1] << 40)
    case.idle(9)

    # Configure right after release and take a shot
    configure()
    case.shot(shot_frames())

    # Reset during a window while frames keep streaming
    case.idle(20)
    frames = shot_frames()
    case.shot(frames[:20])
    case.reset(24)
    case.frames(noise_frames(rng, 8))

    # Configure right after release and take two shots
    configure()
    case.shot(shot_frames())
    case.idle(20)
    case.shot(shot_frames())
    case.idle(8)
    case.end()

    def goals(chip):
        checked = [shot for shot in chip.shots if shot.checked]
        case.require(chip.resets == 2, "two resets")
        case.require(len(checked) == 2, "two windows after the last reset")
        case.require(checked[0].mux_sel == 20, "aperture from the new configuration")
    return case, goals


def drain_schedule(case, early):
    rng = case.rng
    zones = 3
    setup = dict(elements=0xFFFF, lines=0x1, zones=zones, quads=4, first=0, last=3,
                 threshold=5000, gate_start=8, gate_length=26, blank=21, shift=8)
    case.registers(model.register_words(**setup))
    case.laws(model.PACKET_ELEMENT_LAW, echo_element_laws(rng, zones))
    case.laws(model.PACKET_LINE_LAW, echo_line_laws(rng, zones))
    case.settle()

    # End each window with a strong echo, so that a tracker started in the drain would carry a high envelope over
    def shot_frames():
        echoes = wall_echoes(rng, rng.randint(6, 8), rng.randint(25, 27), (430, 390))
        echoes.append((rng.randint(38, 40), 450))
        return echo_frames(rng, zones * 16, echoes, noise=24)

    # Write registers right after each window, while its last frames are still in the pipeline
    # Five idle beats are the fewest after which the packet is sure to find the window closed. The waits differ, so
    # the commits spread over the drain. The early schedule writes before the window instead.
    changes = [
        (5, model.ENABLES, [0xFFFF | 0x3 << 16]),
        (6, model.ENABLES, [0xFFFF | 0xF << 16]),
        (5, model.ENABLES, [0xFFFF | 0x1 << 16]),
        (7, model.ENABLES, [0xFFFF | 0xE << 16]),
        (8, model.ENABLES, [0x0FF0 | 0x5 << 16]),
        (5, model.THRESHOLD, [3500, 4 | 30 << 16, 12, 7]),
        (6, model.ENABLES, [0xFFFF | 0xA << 16]),
    ]
    windows = [shot_frames() for _ in range(len(changes) + 1)]
    for frames, (wait, address, words) in zip(windows, changes):
        if early:
            case.idle(wait)
            case.registers(words, address=address)
            case.settle()
        case.shot(frames)
        if not early:
            case.idle(wait)
            case.registers(words, address=address)
            case.settle()
    case.shot(windows[-1])
    case.idle(8)
    case.end()


def build_drain():
    case = CaseBuilder("drain", seed=1010)
    drain_schedule(case, early=False)

    def goals(chip):
        shots = chip.shots
        enables = [shot.settings.line_enables for shot in shots]
        case.require(len(shots) == 8, "eight windows")
        case.require(enables == [0x1, 0x3, 0xF, 0x1, 0xE, 0x5, 0x5, 0xA], "each drained write in the next window")
        case.require(shots[5].settings.element_enables == 0x0FF0, "fewer elements after a drained write")
        case.require(shots[6].settings.threshold == 3500 and shots[6].settings.shift == 7,
                     "tracking registers after a drained write")
        for number in range(1, len(shots)):
            added = enables[number] & ~enables[number - 1]
            found = [record for record in shots[number].records if added >> record.line & 1 and record.intervals]
            case.require(len(found) == bin(added).count("1"), f"echoes on every line enabled after window {number}")
    return case, goals


def build_drain_early():
    # Keep the drain case's commands, with the words that a chip gives if each write acts on the draining window
    case = CaseBuilder("drain", seed=1010)
    drain_schedule(case, early=False)
    early = CaseBuilder("drain", seed=1010)
    drain_schedule(early, early=True)
    case.model_commands = early.commands

    def goals(chip):
        enables = [shot.settings.line_enables for shot in chip.shots]
        case.require(enables == [0x3, 0xF, 0x1, 0xE, 0x5, 0x5, 0xA, 0xA], "each write one window early")
    return case, goals


# Delay lane cases
# Every line takes all four sums, sum k at a coarse delay of 1 + (l + k) mod 4, so that each sample of each sum
# reaches the decimated envelope of one line. Samples are full scale and every fraction is nonzero, so both samples
# of each interpolated pair count.

# Idle link cycles before and after a trigger
# Five after a window's last frame are the fewest after which the trigger surely finds the window closed, and the
# next frame 0 may come no sooner than 25 after that frame, when the window's status word is surely written. Frames
# that stream up to a trigger may end five link cycles before it, and frame 0 may start two after it, while the
# trigger still crosses its synchronizer.
BACK_TO_BACK = (5, 20)
TRIGGER_AFTER_FRAME = (5, 2)

LANE_SETTINGS = dict(elements=0xFFFF, lines=0xF, threshold=5000, gate_start=20, gate_length=12, blank=5, shift=6)


def lane_element_laws(rng, delays):
    words = []
    for zone_delays in delays:
        for delay in zone_delays:
            weight = rng.choice((-1, 1)) * rng.randint(1024, 2047)
            words.append(model.element_law_word(delay, rng.randint(1, 7), weight) | ignored_bits(rng, 22))
    return words


def lane_line_laws(rng, zones):
    words = []
    for _ in range(zones):
        for line in range(model.LINES):
            for k in range(model.SUB_APERTURES):
                weight = rng.choice((-1, 1)) * rng.randint(900, 2047)
                words.append(model.line_law_word(1 + (line + k) % 4, weight) | ignored_bits(rng, 20))
    return words


def lane_laws(case, delays):
    elements = lane_element_laws(case.rng, delays)
    lines = lane_line_laws(case.rng, len(delays))
    return elements, lines


def write_laws(case, laws):
    case.laws(model.PACKET_ELEMENT_LAW, laws[0])
    case.laws(model.PACKET_LINE_LAW, laws[1])


def quiet_start_frames(rng, count, quiet):
    return constant_frames(quiet, 0) + noise_frames(rng, count - quiet)


def envelope_bytes(chip):
    values = []
    index = 0
    while index < len(chip.output):
        header = chip.output[index][1]
        following = header & 0xFFFF
        enables = header >> 18 & 0xF
        records = bin(enables).count("1")
        for _, word in chip.output[index + 1:index + following - records]:
            values += [word >> 8 * line & 0xFF for line in range(model.LINES) if enables >> line & 1]
        index += following + 1
    return values


def require_envelope_range(case, chip):
    values = envelope_bytes(chip)
    clipped = sum(value == 255 for value in values) / len(values)
    case.require(clipped < 0.05, f"envelope clipped in {100 * clipped:.1f}% of bytes, at most 5%")
    records = [record for shot in chip.shots for record in shot.records]
    found = sum(record.first_echo > 0 for record in records)
    case.require(2 * found >= len(records), f"echoes in {found} of {len(records)} records, at least half")


def build_lane_reads():
    case = CaseBuilder("lane_reads", seed=1111)
    rng = case.rng
    zones = 8

    # Give each lane two odd and two even delays in every zone, among them 1 to 8 and up to 127
    delays = []
    for zone in range(zones):
        odd = [1, 3, 5, 7] + [rng.randrange(9, 128, 2) for _ in range(4)]
        even = [2, 4, 6, 8] + [rng.randrange(10, 127, 2) for _ in range(4)]
        if zone == zones - 1:
            odd[-1] = 127
            even[-1] = 126
        rng.shuffle(odd)
        rng.shuffle(even)
        zone_delays = []
        for lane in range(4):
            group = odd[2 * lane:2 * lane + 2] + even[2 * lane:2 * lane + 2]
            rng.shuffle(group)
            zone_delays += group
        delays.append(zone_delays)

    # Write the delay of one as 0 in zone 0, which is taken as 1
    written = [list(zone_delays) for zone_delays in delays]
    written[0][written[0].index(1)] = 0
    setup = dict(LANE_SETTINGS, zones=zones, quads=8, first=3, last=50)
    case.registers(model.register_words(**setup))
    write_laws(case, lane_laws(case, written))
    case.settle()
    case.frames(noise_frames(rng, 20))
    case.shot(noise_frames(rng, zones * 32))
    case.idle(20)
    case.shot(noise_frames(rng, zones * 32))
    case.idle(8)
    case.end()

    def goals(chip):
        case.require(len(chip.shots) == 2, "two windows")
        for zone_delays in delays:
            for lane in range(4):
                parities = {delay % 2 for delay in zone_delays[4 * lane:4 * lane + 4]}
                case.require(parities == {0, 1}, "both parities in every lane and zone")
            case.require(1 in zone_delays, "a delay of one sample in every zone")
        case.require(max(max(zone_delays) for zone_delays in delays) == 127, "a delay of 127")
        require_envelope_range(case, chip)
    return case, goals


def build_lane_zones():
    case = CaseBuilder("lane_zones", seed=1212)
    rng = case.rng
    zones = 32

    # Jump every delay between small and large at every zone change
    # Elements 0 and 1 of each lane jump between 1 and 127 in opposite directions, the other two between 1 and 126
    # and between 2 and 126. Weights and fractions are drawn for each zone, so no zone's laws repeat those of the
    # zone two before.
    ends = [(1, 127), (1, 127), (1, 126), (2, 126)]
    delays = []
    for zone in range(zones):
        zone_delays = []
        for element in range(16):
            small, large = ends[element % 4]
            zone_delays.append(small if (zone + element) % 2 == 0 else large)
        delays.append(zone_delays)
    setup = dict(LANE_SETTINGS, zones=zones, quads=4, first=20, last=21)
    case.registers(model.register_words(**setup))
    write_laws(case, lane_laws(case, delays))
    case.settle()
    case.shot(noise_frames(rng, zones * 16))

    # Write the zone length below its minimum, which is taken as 16 frames, with fewer zones
    case.idle(20)
    setup.update(zones=17, quads=1)
    case.registers(model.register_words(**setup))
    case.settle()
    case.shot(noise_frames(rng, 17 * 16))
    case.idle(8)
    case.end()

    def goals(chip):
        case.require(len(chip.shots) == 2, "two windows")
        case.require(all(shot.settings.zone_frames == 16 for shot in chip.shots), "zones of 16 frames")
        case.require(chip.shots[1].settings.zones == 17, "17 zones in the second window")
        for zone in range(1, zones):
            steps = [now - before for before, now in zip(delays[zone - 1], delays[zone])]
            case.require(max(steps) == 126 and min(steps) == -126, f"jumps of 126 up and down into zone {zone}")
        require_envelope_range(case, chip)
    return case, goals


def build_lane_windows():
    case = CaseBuilder("lane_windows", seed=1313)
    rng = case.rng
    zones = 3
    frame_count = zones * 16

    # Start every element within eight samples of the window's start, in zone 0
    delays = [[1, 2, 3, 4, 5, 6, 7, 8, 2, 1, 4, 3, 6, 5, 8, 7]]
    delays += [[rng.randint(1, 40) for _ in range(16)] for _ in range(zones - 1)]
    setup = dict(LANE_SETTINGS, zones=zones, quads=4, first=30, last=33)
    laws = lane_laws(case, delays)
    case.registers(model.register_words(**setup))
    write_laws(case, laws)
    case.settle()

    # Send three windows back to back, the second with a quiet start
    # A quiet start shows any sample from before the window, which the first samples of each pair would otherwise
    # hide among full-scale ones.
    windows = [noise_frames(rng, frame_count), quiet_start_frames(rng, frame_count, 12), noise_frames(rng, frame_count)]
    case.frames(noise_frames(rng, 24))
    case.shot(windows[0], before=BACK_TO_BACK[0], after=BACK_TO_BACK[1])
    for frames in windows[1:]:
        case.shot(frames, before=BACK_TO_BACK[0], after=BACK_TO_BACK[1])

    # Run a memory test, write the same laws again and take two more windows back to back
    case.memory_test()
    case.memory_test_end()
    write_laws(case, laws)
    case.settle()
    case.frames(noise_frames(rng, 24))
    case.shot(quiet_start_frames(rng, frame_count, 12), before=BACK_TO_BACK[0], after=BACK_TO_BACK[1])
    case.shot(noise_frames(rng, frame_count), before=BACK_TO_BACK[0], after=BACK_TO_BACK[1])
    case.idle(8)
    case.end()

    def goals(chip):
        case.require(len(chip.shots) == 5, "five windows")
        case.require(sorted(delays[0]) == sorted(list(range(1, 9)) * 2), "delays 1 to 8 in zone 0")
        require_envelope_range(case, chip)
    return case, goals


def build_lane_mbist():
    case = CaseBuilder("lane_mbist", seed=1414)
    rng = case.rng
    zones = 2
    frame_count = zones * 16
    delays = [[rng.randint(1, 24) for _ in range(16)] for _ in range(zones)]
    setup = dict(LANE_SETTINGS, zones=zones, quads=4, first=44, last=47)
    laws = lane_laws(case, delays)
    case.registers(model.register_words(**setup))
    write_laws(case, laws)
    case.settle()
    case.shot(noise_frames(rng, frame_count))

    # Run a memory test, then write the laws and trigger
    case.memory_test()
    case.memory_test_end()
    write_laws(case, laws)
    case.settle()
    case.shot(noise_frames(rng, frame_count))

    # Refuse a trigger and drop a packet while the test holds the core
    case.memory_test()
    case.idle(10)
    case.trigger()
    case.idle(10)
    case.registers([3], address=model.ENVELOPE)
    case.idle(10)
    case.memory_test_end()

    # Refuse triggers until a law packet is committed, first with no packet, then after a register packet
    case.idle(10)
    case.trigger()
    case.idle(10)
    case.registers(model.register_words(**setup))
    case.settle()
    case.trigger()
    case.idle(10)

    # Write the laws again and take two windows
    write_laws(case, laws)
    case.settle()
    case.shot(noise_frames(rng, frame_count))
    case.idle(20)
    case.shot(noise_frames(rng, frame_count))
    case.idle(8)
    case.end()

    def goals(chip):
        shots = chip.shots
        case.require(len(shots) == 4, "four windows")
        case.require(shots[1].status == (0, 0, 0, 0), "window right after a memory test and the laws")
        case.require(shots[2].status == (1, 3, 0, 0), "packet dropped, trigger refused in the test and two after it")
        case.require(shots[2].mux_sel == 44 and shots[2].settings.shift == 6, "registers kept through the test")
        require_envelope_range(case, chip)
    return case, goals


def build_lane_parity():
    case = CaseBuilder("lane_parity", seed=1515)
    rng = case.rng
    zones = 8

    # Mix the parities of the integer delays within each zone
    # The patterns alternate from element to element, from pair to pair, from lane to lane and at random. Elements
    # 2i and 2i+1 never share a delay.
    patterns = [
        lambda element: element % 2,
        lambda element: element // 2 % 2,
        lambda element: element // 4 % 2,
    ]
    delays = []
    for zone in range(zones):
        if zone % 4 == 3:
            chosen = [0] * 8 + [1] * 8
            rng.shuffle(chosen)
            parity = chosen.__getitem__
        else:
            parity = patterns[zone % 4]
        low, high = (1, 40) if zone < 4 else (64, 127)
        zone_delays = []
        for element in range(16):
            while True:
                delay = rng.randint(low, high)
                if delay % 2 != parity(element) or (element % 2 and delay == zone_delays[-1]):
                    continue
                break
            zone_delays.append(delay)
        delays.append(zone_delays)
    setup = dict(LANE_SETTINGS, zones=zones, quads=8, first=10, last=11, gate_start=60)
    case.registers(model.register_words(**setup))
    write_laws(case, lane_laws(case, delays))
    case.settle()
    for _ in range(2):
        case.shot(noise_frames(rng, zones * 32))
        case.idle(20)
    case.idle(8)
    case.end()

    def goals(chip):
        case.require(len(chip.shots) == 2, "two windows")
        case.require({shot.mux_sel for shot in chip.shots} == {10, 11}, "two aperture starts")
        for zone_delays in delays:
            case.require({delay % 2 for delay in zone_delays} == {0, 1}, "both parities in every zone")
            case.require(all(zone_delays[2 * pair] != zone_delays[2 * pair + 1] for pair in range(8)),
                         "neighbours with different delays")
        lanes_mixed = sum(len({delay % 2 for delay in zone_delays[4 * lane:4 * lane + 4]}) == 2
                          for zone_delays in delays for lane in range(4))
        case.require(lanes_mixed >= 16, "both parities inside a lane in half the lanes and zones")
        require_envelope_range(case, chip)
    return case, goals


def nonzero_frames(rng, count):
    return [[rng.choice((-1, 1)) * rng.randint(1, 511) for _ in range(model.CHANNELS)] for _ in range(count)]


def model_after(case):
    chip = model.ChipModel(link_period_ns=case.link_period)
    chip.play(case.commands)
    return chip


def earliest_trigger(case, limit=200):
    # Find the fewest idle beats after which the model surely accepts a trigger
    chip = model_after(case)
    for wait in range(limit):
        trial = copy.deepcopy(chip)
        try:
            trial.play([model.Command(model.OPCODE_IDLE, wait), model.Command(model.OPCODE_TRIGGER)])
        except model.CaseError:
            continue
        if trial.window_open:
            return wait
    raise model.CaseError(f"no trigger accepted within {limit} idle beats")


def earliest_refused_trigger(case, beats):
    # Find the first of the given beats before which the model takes a trigger as surely refused
    chip = model_after(case)
    for index, command in enumerate(beats):
        trial = copy.deepcopy(chip)
        try:
            trial.play([model.Command(model.OPCODE_TRIGGER)])
        except model.CaseError:
            chip.play([command])
            continue
        if not trial.window_open:
            return index
        chip.play([command])
    raise model.CaseError("no beat before which a trigger is surely refused")


def build_lane_packets():
    case = CaseBuilder("lane_packets", seed=1616)
    rng = case.rng
    zones = 3
    frame_count = zones * 48

    # Give every element that the second window disables delays of 4 and 1 sample, swapped at each zone change
    # The second window keeps at least one element running in every lane, and leaves one lane with a single
    # disabled element.
    enables = 0x583E
    disabled = [element for element in range(16) if not enables >> element & 1]
    delays = []
    for zone in range(zones):
        zone_delays = [rng.randint(1, 24) for _ in range(16)]
        for element in disabled:
            zone_delays[element] = 4 if (zone + element) % 2 == 0 else 1
        delays.append(zone_delays)
    laws = lane_laws(case, delays)
    setup = dict(LANE_SETTINGS, zones=zones, quads=12, first=5, last=7, gate_start=30)
    case.registers(model.register_words(**setup))
    write_laws(case, laws)
    case.settle()

    # Fill every word of every element with nonzero samples
    case.frames(noise_frames(rng, 10))
    case.shot(nonzero_frames(rng, frame_count))

    # Change the enables and the aperture start while the window drains
    # Frames then stream up to the trigger, so that a frame accepted outside the window comes just before frame 0.
    # The elements disabled here are enabled again in the third window, whose quiet start shows any of their samples
    # from the first window.
    for elements, lines, first, last in [(enables, 0x6, 12, 14), (0xFFFF, 0xF, 40, 41)]:
        case.idle(5)
        setup.update(elements=elements, lines=lines, first=first, last=last)
        case.registers(model.register_words(**setup)[model.ENABLES:model.APERTURE + 1], address=model.ENABLES)
        case.settle()
        case.frames(noise_frames(rng, 12))
        case.shot(quiet_start_frames(rng, frame_count, 12), before=TRIGGER_AFTER_FRAME[0],
                  after=TRIGGER_AFTER_FRAME[1])
    case.idle(8)
    case.end()

    def goals(chip):
        shots = chip.shots
        case.require(len(shots) == 3, "three windows")
        case.require([shot.mux_sel for shot in shots] == [5, 12, 40], "aperture start written between windows")
        case.require([shot.settings.element_enables for shot in shots] == [0xFFFF, enables, 0xFFFF],
                     "element enables written between windows")
        case.require(frame_count >= 128, "a first window that writes every word of each element")
        lanes = [sum(enables >> element & 1 for element in range(4 * lane, 4 * lane + 4)) for lane in range(4)]
        case.require(min(lanes) >= 1 and 3 in lanes, "every lane running, one with a single disabled element")
        for element in disabled:
            element_delays = {zone_delays[element] for zone_delays in delays}
            case.require(element_delays == {1, 4}, f"delays 4 and 1 in the zones of disabled element {element}")
            for zone in range(zones):
                law = model.ElementLaw.decode(laws[0][16 * zone + element])
                case.require(law.fraction and law.weight, f"nonzero fraction and weight, element {element}")
        require_envelope_range(case, chip)
    return case, goals


def build_lane_stopped():
    case = CaseBuilder("lane_stopped", seed=1818)
    rng = case.rng
    zones = 4
    long_window = dict(zones=zones, quads=17)
    short_window = dict(zones=2, quads=4)
    delays = [[rng.randint(1, 24) for _ in range(16)] for _ in range(zones)]
    element_laws = lane_element_laws(rng, delays)
    line_laws = lane_line_laws(rng, zones)
    setup = dict(LANE_SETTINGS, **long_window, first=50, last=53)
    case.registers(model.register_words(**setup))
    write_laws(case, (element_laws, line_laws))
    case.settle()

    def enables_and_window(elements, lines, window):
        setup.update(elements=elements, lines=lines, **window)
        words = model.register_words(**setup)
        case.registers(words[model.ENABLES:model.WINDOW + 1], address=model.ENABLES)

    # Fill the line memories with the sums of a full window
    case.frames(noise_frames(rng, 10))
    case.shot(noise_frames(rng, long_window["zones"] * long_window["quads"] * 4))

    # Stop lanes 2 and 3 with line 0 alone
    case.idle(20)
    enables_and_window(0x00FF, 0x1, short_window)
    case.settle()
    case.shot(noise_frames(rng, short_window["zones"] * short_window["quads"] * 4))

    # Run them again behind coarse delays of up to 255
    # The line memories of sub-apertures 2 and 3 still hold the full window's sums, which the lines must not read.
    far_laws = []
    for zone in range(zones):
        for line in range(model.LINES):
            for k in range(model.SUB_APERTURES):
                if k < 2:
                    delay = 1 + (line + k) % 4
                elif zone == 0 and line == 0:
                    delay = 255
                else:
                    delay = rng.randint(150, 255)
                weight = rng.choice((-1, 1)) * rng.randint(900, 2047)
                far_laws.append(model.line_law_word(delay, weight) | ignored_bits(rng, 20))
    case.idle(20)
    enables_and_window(0xFFFF, 0xF, long_window)
    case.laws(model.PACKET_LINE_LAW, far_laws)
    case.settle()
    case.shot(noise_frames(rng, long_window["zones"] * long_window["quads"] * 4))

    # Leave lane 3 and line 3 out of a two-zone window, with zone 0 laws for both that were never loaded
    # The register packet that enables them follows the window's drain the first time and meets its last frames in
    # the pipeline the second time. The next trigger comes as early as the model surely accepts it.
    # Each new law differs in delay and weight, or for a line in weight, from every law that its register has held.
    held = {element: [model.ElementLaw.decode(element_laws[16 * zone + element]) for zone in range(zones)]
            for element in range(12, 16)}
    held_lines = {k: [model.LineLaw.decode(words[16 * zone + 12 + k]) for words in (line_laws, far_laws)
                      for zone in range(zones)] for k in range(model.SUB_APERTURES)}
    fresh = []
    waits = []
    for settle_beats in (40, 5):
        case.idle(20)
        enables_and_window(0x0FFF, 0x7, short_window)
        lane_words = []
        for element in range(12, 16):
            while True:
                weight = rng.choice((-1, 1)) * rng.randint(1024, 2047)
                law = model.ElementLaw(rng.randint(1, 24), rng.randint(1, 7), weight)
                if all(law.delay != old.delay and law.weight != old.weight for old in held[element]):
                    break
            held[element].append(law)
            lane_words.append(model.element_law_word(law.delay, law.fraction, law.weight))
        line_words = []
        for k in range(model.SUB_APERTURES):
            while True:
                law = model.LineLaw(1 + (3 + k) % 4, rng.choice((-1, 1)) * rng.randint(900, 2047))
                if all(law.weight != old.weight for old in held_lines[k]):
                    break
            held_lines[k].append(law)
            line_words.append(model.line_law_word(law.delay, law.weight))
        fresh.append((lane_words, line_words))
        case.laws(model.PACKET_ELEMENT_LAW, lane_words, address=12)
        case.laws(model.PACKET_LINE_LAW, line_words, address=12)
        case.settle()
        case.shot(noise_frames(rng, short_window["zones"] * short_window["quads"] * 4))
        case.idle(settle_beats)
        case.registers([0xFFFF | 0xF << 16], address=model.ENABLES)
        wait = earliest_trigger(case)
        waits.append(wait)
        case.shot(noise_frames(rng, short_window["zones"] * short_window["quads"] * 4), before=wait, after=16)
    case.idle(8)
    case.end()

    def goals(chip):
        shots = chip.shots
        enables = [(shot.settings.element_enables, shot.settings.line_enables) for shot in shots]
        case.require(len(shots) == 7, "seven windows")
        case.require(enables == [(0xFFFF, 0xF), (0x00FF, 0x1), (0xFFFF, 0xF), (0x0FFF, 0x7), (0xFFFF, 0xF),
                                 (0x0FFF, 0x7), (0xFFFF, 0xF)], "enables of each window")
        case.require(all(model.LineLaw.decode(line_laws[16 * zone + k]).weight for zone in range(2) for k in (2, 3)),
                     "nonzero line 0 weights of the stopped sub-apertures")
        case.require(max(model.LineLaw.decode(word).delay for word in far_laws) == 255, "a coarse delay of 255")
        case.require(shots[3].settings.zones > 1 and shots[5].settings.zones > 1,
                     "zone 0 of the next shot loaded inside the last zone")
        case.require(len({tuple(words) for pair in fresh for words in pair}) == 4, "new zone 0 laws for each shot")
        case.require(all(len(laws) == zones + 2 for laws in held.values()), "two new laws for each element of lane 3")
        case.require(all(wait < 40 for wait in waits), f"trigger {waits} idle beats after the enabling packet")
        require_envelope_range(case, chip)
    return case, goals


def build_lane_reset():
    case = CaseBuilder("lane_reset", seed=1717)
    rng = case.rng
    zones = 2
    frame_count = zones * 16
    delays = [[rng.randint(1, 24) for _ in range(16)] for _ in range(zones)]
    setup = dict(LANE_SETTINGS, elements=0x0FFF, zones=zones, quads=4, first=20, last=22)
    laws = lane_laws(case, delays)
    case.registers(model.register_words(**setup))
    write_laws(case, laws)
    case.settle()
    case.shot(noise_frames(rng, frame_count))

    # Refuse a trigger inside a window with elements 12 to 15 disabled, then reset in the middle of it
    case.idle(20)
    frames = noise_frames(rng, frame_count)
    case.shot(frames[:10])
    case.trigger()
    case.frames(frames[10:18])
    case.reset(24)

    # Send frames while the link side is in reset, with a frame start in the last beat that it drops
    chip = model_after(case)
    first_beat = chip.link_release[0]
    exact = chip.link_release[0] == chip.link_release[1]
    dropped = noise_frames(rng, (first_beat - 2) // 2)
    case.frames(dropped)
    case.idle(first_beat - 2 - 2 * len(dropped))
    case.partial_frame(noise_frames(rng, 1)[0])

    # Write the tracking registers with a packet that starts in the first beat, and trigger as soon as surely refused
    # The packet's address lies in a start beat field of a disabled element's channel, so a field that stayed masked
    # would send the words to other registers.
    words = model.register_words(**dict(setup, elements=0xFFFF))
    before = len(case.commands)
    case.registers(words[model.THRESHOLD:], address=model.THRESHOLD)
    packet = case.commands[before:]
    del case.commands[before:]
    refused_at = earliest_refused_trigger(case, packet)
    case.commands += packet[:refused_at] + [model.Command(model.OPCODE_TRIGGER)] + packet[refused_at:]
    case.idle(10)

    # Write the first registers but APERTURE, so that mux_sel keeps its reset value, and trigger again
    case.registers(words[:model.APERTURE])
    case.settle()
    case.trigger()
    case.idle(10)

    # Write the laws and take two windows with every element
    write_laws(case, laws)
    case.settle()
    case.frames(noise_frames(rng, 6))
    case.shot(noise_frames(rng, frame_count))
    case.idle(20)
    case.shot(quiet_start_frames(rng, frame_count, 12))
    case.idle(8)
    case.end()

    def goals(chip):
        checked = [shot for shot in chip.shots if shot.checked]
        case.require(chip.resets == 1, "one reset")
        case.require(exact, "the first beat after the reset known exactly")
        case.require(refused_at <= 2, f"trigger after beat {refused_at} of the first packet")
        case.require(chip.shots[0].settings.element_enables == 0x0FFF, "elements 12 to 15 disabled before the reset")
        start = model.next_aperture(chip.shots[0].mux_sel, chip.shots[0].settings) % model.CHANNELS
        header = model.packet_header(model.PACKET_REGISTER, len(words) - model.THRESHOLD - 1, model.THRESHOLD)
        masked = [(element + start) % model.CHANNELS for element in range(12, 16)]
        address_bits = header & 0x1FF << 16
        case.require(any(address_bits >> 10 * channel & 0x3FF for channel in masked if channel < 8),
                     "packet address in the start beat field of a disabled element's channel")
        case.require(len(checked) == 2, "two windows after the reset")
        case.require(all(shot.settings.element_enables == 0xFFFF for shot in checked), "every element after the reset")
        case.require([shot.mux_sel for shot in checked] == [0, 0], "mux_sel at its reset value")
        case.require(checked[0].status == (0, 2, 0, 0), "two triggers refused after the reset, none from before it")
        require_envelope_range(case, chip)
    return case, goals


# WINDOW at its reset value
# After rst_n only CONTROL and ENABLES are written, so the window takes one zone of the smallest length, 16 frames,
# and the header counts its four envelope words. Small samples and weights keep the envelope below 255 with the
# envelope shift at its reset value of 0.
def build_default_window():
    case = CaseBuilder("default_window", seed=1818)
    rng = case.rng
    case.idle(4)
    case.reset(16)
    case.idle(20)

    # Write zone 0's laws, then CONTROL and ENABLES alone
    case.laws(model.PACKET_ELEMENT_LAW, random_element_laws(rng, 1, (1, 8), (-700, 700)))
    case.laws(model.PACKET_LINE_LAW, random_line_laws(rng, 1, (1, 6), (-900, 900)))
    case.registers([1, 0xFFFF | 0xF << 16])
    case.settle()

    # Stream frames through the trigger and for four window lengths after it
    case.frames(noise_frames(rng, 8, -60, 60))
    case.idle(TRIGGER_AFTER_FRAME[0])
    case.trigger()
    case.idle(TRIGGER_AFTER_FRAME[1])
    case.frames(noise_frames(rng, 64, -60, 60))
    case.idle(8)
    case.end()

    def goals(chip):
        case.require(chip.resets == 1, "one reset")
        case.require(len(chip.shots) == 1, "one window")
        case.require(chip.registers[model.WINDOW] == 0, "WINDOW at its reset value")
        case.require(chip.shots[0].settings.window_frames == 16, "a window of 16 frames")
        case.require(chip.output[0] == (1, 0xA03C0009), "header with four envelope words, four records and status")
        case.require(len(chip.output) == 10, "ten words")
        values = envelope_bytes(chip)
        case.require(max(values) < 255 and len(set(values)) > 8, "envelope bytes below 255 and varied")
    return case, goals


CASES = [
    ("workload", build_workload),
    ("saturation", build_saturation),
    ("partial", build_partial),
    ("idle", build_idle),
    ("laws", build_laws),
    ("packets", build_packets),
    ("delays", build_delays),
    ("link_phase", build_link_phase),
    ("reset", build_reset),
    ("drain", build_drain),
    ("checks/drain_early", build_drain_early),
    ("lane_reads", build_lane_reads),
    ("lane_zones", build_lane_zones),
    ("lane_windows", build_lane_windows),
    ("lane_mbist", build_lane_mbist),
    ("lane_parity", build_lane_parity),
    ("lane_packets", build_lane_packets),
    ("lane_stopped", build_lane_stopped),
    ("lane_reset", build_lane_reset),
    ("default_window", build_default_window),
]


def generate(folder, names):
    failures = 0
    for name, build in CASES:
        if names and name not in names:
            continue
        print(f"{name}: building", flush=True)
        case, goals = build()
        chip = model.ChipModel(link_period_ns=case.link_period)
        words = chip.run(case.model_commands or case.commands)
        goals(chip)
        missed = [message for met, message in case.goals if not met]
        for message in missed:
            print(f"{name}: goal missed: {message}", flush=True)
        failures += len(missed)

        # Write the case files
        target = folder / name
        target.mkdir(parents=True, exist_ok=True)
        (target / "commands.hex").write_text(model.format_commands(case.commands))
        (target / "expected.hex").write_text(model.format_expected(words))
        link_us = chip.now[1] / 1000
        print(f"{name}: {len(case.commands)} commands, {len(chip.shots)} windows, {len(words)} words, "
              f"link time {link_us:.1f} us at {case.link_period:g} ns", flush=True)
    return failures


def compare(generated, committed, names):
    differences = 0
    for name, _ in CASES:
        if names and name not in names:
            continue
        for file_name in ("commands.hex", "expected.hex"):
            fresh = generated / name / file_name
            kept = committed / name / file_name
            if not kept.exists():
                print(f"{name}/{file_name}: missing", flush=True)
                differences += 1
            elif fresh.read_bytes() != kept.read_bytes():
                print(f"{name}/{file_name}: differs from the committed file", flush=True)
                differences += 1
            else:
                print(f"{name}/{file_name}: same", flush=True)
    return differences


def main():
    parser = argparse.ArgumentParser(description="Write the test cases in tests/cases from the reference model.")
    parser.add_argument("--check", action="store_true", help="regenerate into a temporary folder and compare")
    parser.add_argument("names", nargs="*", help="cases to build (default all)")
    arguments = parser.parse_args()

    if arguments.check:
        with tempfile.TemporaryDirectory() as scratch:
            failures = generate(pathlib.Path(scratch), arguments.names)
            failures += compare(pathlib.Path(scratch), CASES_FOLDER, arguments.names)
    else:
        failures = generate(CASES_FOLDER, arguments.names)
    if failures:
        print(f"FAIL: {failures} problems", flush=True)
        return 1
    print("PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
