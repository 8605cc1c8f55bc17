# Reference model self-checks

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import paut_model as model  # noqa: E402


def single_zone_laws(element, line, zones=1):
    elements = [model.element_law_word(*element)] * (16 * zones)
    lines = [model.line_law_word(*line)] * (16 * zones)
    return elements, lines


def commands_for_packet(packet_type, address, words):
    commands = [model.Command(model.OPCODE_BEAT, start=1, kind=1,
                              data=model.packet_header(packet_type, len(words) - 1, address))]
    padded = list(words) + [0] * (len(words) % 2)
    for index in range(len(padded) // 2):
        commands.append(model.Command(model.OPCODE_BEAT, data=padded[2 * index] | padded[2 * index + 1] << 40))
    return commands


def commands_for_frame(samples):
    first, second = model.frame_beats(samples)
    return [model.Command(model.OPCODE_BEAT, start=1, data=first), model.Command(model.OPCODE_BEAT, data=second)]


def idle(count):
    return [model.Command(model.OPCODE_IDLE, count)]


def trigger():
    return [model.Command(model.OPCODE_TRIGGER)]


# Arithmetic

def test_interpolation():
    assert model.interpolate(100, -20, 3) == 440
    assert model.interpolate(-512, 511, 0) == -4096
    assert model.interpolate(-512, 511, 7) == 3065


def test_law_fields():
    law = model.ElementLaw.decode(model.element_law_word(0, 5, -2048) | 0xFFC00000)
    assert law == model.ElementLaw(delay=1, fraction=5, weight=-2048)
    assert model.LineLaw.decode(model.line_law_word(0, 2047)) == model.LineLaw(delay=1, weight=2047)
    assert model.LineLaw.decode(0xFFFFF) == model.LineLaw(delay=255, weight=-1)


def test_shift_rounds_towards_minus_infinity():
    samples = [[-1, 0, 0]] + [[0, 0, 0]] * 15
    laws = [[model.ElementLaw(1, 0, 1)] + [None] * 15]
    sums = model.sub_aperture_sums(samples, laws, 16)

    # The product -8 shifted right by 11 is -1, not 0
    assert sums[0] == [0, -1, 0]
    assert sums[1] == [0, 0, 0]


def test_sample_before_the_window():
    samples = [[100, 0, 0, 0, 300]] + [[0] * 5] * 15
    laws = [[model.ElementLaw(1, 4, 2048 - 1)] + [None] * 15]
    sums = model.sub_aperture_sums(samples, laws, 16)

    # x[-1] is zero, so p[1] is 4 * 100 and S[1] is 400 * 2047 >> 11
    assert sums[0] == [0, 399, 399, 0, 0]


def test_widest_sums():
    frames = 8
    samples = [[-512] * frames for _ in range(16)]
    laws = [[model.ElementLaw(1, 0, -2048)] * 16]
    sums = model.sub_aperture_sums(samples, laws, 16)
    assert sums[0] == [0] + [16384] * (frames - 1)
    line_laws = [[model.LineLaw(1, -2048)] * 16]
    assert model.line_samples(sums, line_laws, 0, 16) == [0, 0] + [-65536] * (frames - 2)


def test_zone_of_the_sum():
    zone_frames = 16
    samples = [[8] * 32] + [[0] * 32] * 15
    element_laws = [
        [model.ElementLaw(1, 0, 256)] + [None] * 15,
        [model.ElementLaw(1, 0, 512)] + [None] * 15,
    ]
    sums = model.sub_aperture_sums(samples, element_laws, zone_frames)
    assert sums[0] == [0] + [8] * 15 + [16] * 16

    # Line samples 16 to 19 reach back into sums of zone 0
    line_laws = [[model.LineLaw(1, 1024)] * 16, [model.LineLaw(4, 1024)] * 16]
    line = model.line_samples(sums, line_laws, 0, zone_frames)
    assert line == [0, 0] + [4] * 14 + [4] * 4 + [8] * 12


def test_envelope_decay():
    assert model.envelope([800, 0, 0, 0, 0]) == [800, 700, 613, 537, 470]
    assert model.envelope([-300, 100, 400]) == [300, 263, 400]


def test_tracking_gates():
    levels = [60, 0, 10, 55, 80, 0, 10, 10, 60, 0, 0, 0, 0, 0, 0, 90]
    assert model.track(levels, 50, 2, 4, 3) == [3, 8]

    # Stop after the fourth echo
    assert model.track([100] * 40, 50, 0, 10, 5) == [0, 5, 10, 15]

    # End a gate with the window
    assert model.track([0] * 10 + [70], 50, 8, 100, 1) == [10]
    assert model.track([0] * 10, 0, 20, 5, 1) == []


def test_words():
    assert model.header_word(18, 0x1, 6) == 0xA4840006
    assert model.Record(line=2, intervals=3, first_echo=10, span=2).word == 0xB0028002
    assert model.status_word(300, 255, 256, 0) == 0xFFFFFF00
    assert model.status_word(2, 0, 1, 0) == 0x02000100


def test_aperture_steps():
    settings = model.Settings.decode(model.register_words(first=62, last=1))
    sequence = [62]
    for _ in range(4):
        sequence.append(model.next_aperture(sequence[-1], settings))
    assert sequence == [62, 63, 0, 1, 62]


def test_window_size():
    settings = model.Settings.decode(model.register_words(zones=3, quads=2))
    assert settings.zone_frames == 16
    assert settings.window_frames == 48
    settings = model.Settings.decode(model.register_words(zones=32, quads=127))
    assert settings.window_frames == 16256


# Files

def test_command_encoding():
    command = model.Command(model.OPCODE_BEAT, start=1, data=0x123)
    assert f"{command.encode():032x}" == "01000000000200000000000000000123"
    assert model.Command.decode(command.encode()) == command
    text = model.format_commands([command, model.Command(model.OPCODE_IDLE, 5)])
    assert text.splitlines()[0] == model.GENERATED_LINE
    assert model.parse_commands(text)[1] == model.Command(model.OPCODE_IDLE, 5)
    expected = model.format_expected([(1, 0xA4840006), (0, 0x12)])
    assert expected.splitlines()[1:] == ["1a4840006", "000000012"]
    assert model.parse_expected(expected) == [(1, 0xA4840006), (0, 0x12)]


def test_frame_layout():
    samples = [-1, 2] + [0] * 6 + [-512, 511] + [0] * 6
    first, second = model.frame_beats(samples)
    assert first == 0x3FF | 2 << 10
    assert second == 0x200 | 0x1FF << 10
    assert model.frame_samples(first, second) == samples


# Chip level

def configured_chip_commands(setup, element, line, zones=1):
    elements, lines = single_zone_laws(element, line, zones)
    commands = commands_for_packet(model.PACKET_REGISTER, 0, model.register_words(**setup))
    for offset in range(0, len(elements), 8):
        commands += commands_for_packet(model.PACKET_ELEMENT_LAW, offset, elements[offset:offset + 8])
        commands += commands_for_packet(model.PACKET_LINE_LAW, offset, lines[offset:offset + 8])
    return commands + idle(30)


def impulse_frames(channel, frame, value, count=16):
    frames = [[0] * 16 for _ in range(count)]
    frames[frame][channel] = value
    return frames


def test_single_element_shot():
    setup = dict(elements=0x0001, lines=0x1, zones=1, quads=4, first=18, last=18,
                 threshold=150, gate_start=0, gate_length=16, blank=2, shift=0)
    commands = configured_chip_commands(setup, element=(2, 4, 1024), line=(3, 2047))
    commands += trigger() + idle(16)

    # Place the sample on channel 2, aperture element 0 for start 18
    for samples in impulse_frames(2, 5, 100):
        commands += commands_for_frame(samples)
    commands += idle(8) + [model.Command(model.OPCODE_END)]
    words = [word for _, word in model.ChipModel().run(commands)]

    # p is 400 at samples 7 and 8, S is 200, y is 199 at samples 10 and 11
    assert words[0] == 0xA4840006
    assert words[1:5] == [0, 0, 199, 119]
    assert words[5] == 0x10028002
    assert words[6] == 0


def test_counts_and_aperture():
    setup = dict(elements=0x0001, lines=0x1, zones=1, quads=4, first=2, last=3)
    commands = configured_chip_commands(setup, element=(1, 0, 0), line=(1, 0))

    # Drop an unknown type and a cut packet, and break a frame
    commands += commands_for_packet(5, 0, [0])
    commands += commands_for_frame([0] * 16)[:1]
    commands += commands_for_packet(model.PACKET_REGISTER, model.THRESHOLD, [7, 7, 7])[:2]
    commands += commands_for_packet(model.PACKET_REGISTER, model.ENVELOPE, [1])
    commands += idle(30)

    # Take three shots
    for _ in range(3):
        commands += trigger() + idle(16)
        for samples in impulse_frames(0, 0, 0):
            commands += commands_for_frame(samples)
        commands += idle(40)
    commands += [model.Command(model.OPCODE_END)]
    chip = model.ChipModel()
    words = [word for _, word in chip.run(commands)]
    assert [shot.mux_sel for shot in chip.shots] == [2, 3, 2]
    assert words[0] == 0xA0840006
    assert words[6] == 0x02000100
    assert words[13] == 0
    assert chip.shots[0].settings.shift == 1


def test_refused_triggers():
    setup = dict(enable=0, elements=0x0001, lines=0x1, zones=1, quads=4)
    commands = configured_chip_commands(setup, element=(1, 0, 0), line=(1, 0))

    # Refuse a trigger while disabled, then one inside the window
    commands += trigger() + idle(8)
    commands += commands_for_packet(model.PACKET_REGISTER, model.CONTROL, [1]) + idle(30)
    commands += trigger() + idle(16)
    frames = impulse_frames(0, 0, 0)
    for samples in frames[:8]:
        commands += commands_for_frame(samples)
    commands += trigger()
    for samples in frames[8:]:
        commands += commands_for_frame(samples)
    commands += idle(8) + [model.Command(model.OPCODE_END)]
    words = [word for _, word in model.ChipModel().run(commands)]
    assert words[-1] == 0x00020000


def test_trigger_drops_packet():
    setup = dict(elements=0x0001, lines=0x1, zones=1, quads=4, threshold=100, gate_length=16, blank=4)
    commands = configured_chip_commands(setup, element=(1, 0, 1024), line=(1, 1024))

    # Open a window in the middle of a law packet that would zero the weights
    packet = commands_for_packet(model.PACKET_ELEMENT_LAW, 0, [model.element_law_word(1, 0, 0)] * 8)
    commands += packet[:1] + trigger() + packet[1:] + idle(12)
    for samples in impulse_frames(0, 0, 64):
        commands += commands_for_frame(samples)
    commands += idle(8) + [model.Command(model.OPCODE_END)]
    words = [word for _, word in model.ChipModel().run(commands)]

    # S[1] is 8 * 64 * 1024 >> 11 = 256, y[2] is 128 and e[3] is 112
    assert words[1:3] == [112, 67]
    assert words[5] == 0x00008000
    assert words[6] == 0x01000000


def test_trigger_in_doubt_is_rejected():
    setup = dict(elements=0x0001, lines=0x1, zones=1, quads=4)
    commands = configured_chip_commands(setup, element=(1, 0, 0), line=(1, 0))[:-1]

    # A trigger 200 ns after a packet may or may not find the reload done
    commands += idle(10) + trigger() + idle(40) + [model.Command(model.OPCODE_END)]
    try:
        model.ChipModel().run(commands)
    except model.CaseError as error:
        assert "depends on timing" in str(error)
    else:
        raise AssertionError("a trigger in doubt was accepted")


def test_reset_discards_output():
    setup = dict(elements=0x0001, lines=0x1, zones=1, quads=4, first=9, last=9)
    commands = configured_chip_commands(setup, element=(1, 0, 0), line=(1, 0))
    commands += trigger() + idle(16)
    for samples in impulse_frames(0, 0, 0):
        commands += commands_for_frame(samples)
    commands += idle(40) + [model.Command(model.OPCODE_RESET, 20)] + idle(20)

    # Laws must be written again after the reset
    retry = commands + trigger() + idle(40) + [model.Command(model.OPCODE_END)]
    chip = model.ChipModel()
    assert chip.run(retry) == []
    assert chip.counts["refused"] == 1
    commands += configured_chip_commands(setup, element=(1, 0, 0), line=(1, 0))
    commands += trigger() + idle(16)
    for samples in impulse_frames(0, 0, 0):
        commands += commands_for_frame(samples)
    commands += idle(8) + [model.Command(model.OPCODE_END)]
    words = model.ChipModel().run(commands)
    assert len(words) == 7
    assert words[0] == (1, 0xA2440006)


def test_first_beat_after_reset():
    setup = dict(elements=0x0001, lines=0x1, zones=1, quads=4)
    base = configured_chip_commands(setup, element=(1, 0, 0), line=(1, 0))
    aperture = commands_for_packet(model.PACKET_REGISTER, model.APERTURE, [7 | 7 << 8])

    # After 3 core cycles of reset the link side takes beat 4 and drops beat 3, whatever the core clock's phase
    for dropped, taken in [(3, True), (2, False)]:
        chip = model.ChipModel()
        chip.play(base + [model.Command(model.OPCODE_RESET, 3)])
        assert chip.link_release == (4, 4)
        chip.run(idle(dropped) + aperture + idle(30) + [model.Command(model.OPCODE_END)])
        assert (chip.mux_sel == 7) == taken

    # After 2 cycles beat 3 may be taken or not, so a packet may not start there
    commands = base + [model.Command(model.OPCODE_RESET, 2)] + idle(2) + aperture
    try:
        model.ChipModel().run(commands + [model.Command(model.OPCODE_END)])
    except model.CaseError as error:
        assert "may still be in reset" in str(error)
    else:
        raise AssertionError("a packet header in doubt after a reset was accepted")


def memory_test():
    return [model.Command(model.OPCODE_MEMORY_TEST, model.ALL_SRAMS)]


def memory_test_end():
    return [model.Command(model.OPCODE_MEMORY_TEST_END)]


def test_memory_test():
    setup = dict(elements=0x0001, lines=0x1, zones=2, quads=4, first=5, last=5)
    laws = configured_chip_commands(setup, element=(1, 0, 0), line=(1, 0), zones=2)
    commands = laws + memory_test()

    # Refuse a trigger and drop a packet while the run holds the core, then refuse a trigger for want of laws
    commands += trigger() + idle(8)
    commands += commands_for_packet(model.PACKET_REGISTER, model.APERTURE, [9 | 9 << 8]) + idle(8)
    commands += memory_test_end() + trigger() + idle(30)
    chip = model.ChipModel()
    assert chip.run(commands + [model.Command(model.OPCODE_END)]) == []
    assert chip.counts == {"dropped": 1, "refused": 2, "partial": 0, "lost": 0}
    assert chip.registers[model.APERTURE] == 5 | 5 << 8

    # Laws written again open the next window, whose status word holds the three counts
    commands += laws + trigger() + idle(16)
    for samples in impulse_frames(0, 0, 0, count=32):
        commands += commands_for_frame(samples)
    commands += idle(8) + [model.Command(model.OPCODE_END)]
    words = [word for _, word in model.ChipModel().run(commands)]
    assert words[0] == 0xA1440000 | 10
    assert words[-1] == 0x01020000


def test_memory_test_leaves_no_laws():
    setup = dict(elements=0x0001, lines=0x1, zones=2, quads=4)
    commands = configured_chip_commands(setup, element=(1, 0, 0), line=(1, 0), zones=2)
    commands += memory_test() + idle(4) + memory_test_end()

    # Zone 0 alone written again leaves zone 1's laws unwritten
    commands += configured_chip_commands(setup, element=(1, 0, 0), line=(1, 0), zones=1)
    commands += trigger() + idle(40) + [model.Command(model.OPCODE_END)]
    try:
        model.ChipModel().run(commands)
    except model.CaseError as error:
        assert "read before it is written" in str(error)
    else:
        raise AssertionError("laws from before the memory test were taken as written")


def test_traffic_past_the_memory_test_is_rejected():
    setup = dict(elements=0x0001, lines=0x1, zones=1, quads=4)
    commands = configured_chip_commands(setup, element=(1, 0, 0), line=(1, 0))
    commands += memory_test() + idle(3000) + trigger() + idle(8) + memory_test_end()
    commands += [model.Command(model.OPCODE_END)]
    try:
        model.ChipModel().run(commands)
    except model.CaseError as error:
        assert "after the memory test has ended" in str(error)
    else:
        raise AssertionError("a trigger that may follow the memory test was taken as refused")


def test_zero_blank_opens_the_next_gate_one_sample_on():
    levels = [0] * 20
    levels[5] = 100
    levels[9] = 100
    assert model.track(levels, threshold=50, gate_start=4, gate_length=4, blank=0) == [5, 9]
    assert model.track(levels, threshold=50, gate_start=4, gate_length=3, blank=0) == [5]


def test_register_write_in_the_drain():
    setup = dict(elements=0x0001, lines=0x1, zones=1, quads=4, threshold=100, gate_length=16, blank=4)
    base = configured_chip_commands(setup, element=(1, 0, 1024), line=(1, 1024))
    base += trigger() + idle(16)
    for samples in impulse_frames(0, 12, 64):
        base += commands_for_frame(samples)

    # Enable line 1 five beats after the last frame, the earliest packet that surely finds the window closed
    enable = commands_for_packet(model.PACKET_REGISTER, model.ENABLES, [0x30001])
    after = idle(30) + trigger() + idle(16)
    for samples in impulse_frames(0, 0, 64):
        after += commands_for_frame(samples)
    after += idle(8) + [model.Command(model.OPCODE_END)]
    chip = model.ChipModel()
    words = [word for _, word in chip.run(base + idle(5) + enable + after)]

    # The draining window keeps line 0 alone, with its single record, and the next one has both lines
    quiet = base + idle(5 + len(enable)) + [model.Command(model.OPCODE_END)]
    alone = [word for _, word in model.ChipModel().run(quiet)]
    assert words[:len(alone)] == alone
    assert alone[0] == 0xA0040006 and len(alone) == 7
    assert [shot.settings.line_enables for shot in chip.shots] == [0x1, 0x3]
    assert words[7] == 0xA00C0007
    assert words[12:14] == [0x00008000, 0x40008000]

    # A packet that may arrive before the window has closed is rejected
    try:
        model.ChipModel().run(base + enable + after)
    except model.CaseError as error:
        assert "too close to the end of a window" in str(error)
    else:
        raise AssertionError("a packet at the end of the window was accepted")


def test_output_buffer_level_at_the_trigger():
    setup = dict(elements=0x0001, lines=0xF, zones=1, quads=4)
    base = configured_chip_commands(setup, element=(1, 0, 0), line=(1, 0))
    window = trigger() + idle(16)
    for samples in impulse_frames(0, 0, 0):
        window += commands_for_frame(samples)

    # Count the header and first envelope word as read by the close, and every word as read after the last one
    chip = model.ChipModel()
    chip.play(base + window)
    assert len(chip.buffer_leaves) == 10
    assert chip._buffer_bound(chip.last_close[0]) == 8
    assert chip._buffer_bound(chip.buffer_last_leave) == 0

    # Reject a trigger that may find 256 words in the buffer, and take one that finds at most 255
    for pending, fires in [(255, False), (256, True)]:
        chip = model.ChipModel()
        chip.play(base + window + idle(100))
        chip.buffer_leaves = [chip.now[1] + 1e6] * pending
        try:
            chip.run(window + idle(8) + [model.Command(model.OPCODE_END)])
        except model.CaseError as error:
            assert "output buffer may hold 256 words" in str(error)
            fired = True
        else:
            fired = False
        assert fired == fires, f"{pending} words"
        assert len(chip.shots) == 2 - int(fires)


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    failures = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:
            failures += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}", flush=True)
        else:
            print(f"pass {name}", flush=True)
    print(f"{len(tests) - failures} of {len(tests)} passed", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
