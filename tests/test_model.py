import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from aal5_model import (  # noqa: E402
    CELL_PAYLOAD,
    CRC_PRESET,
    CRC_RESIDUE,
    REGISTERS,
    SLOTS,
    STATISTICS,
    Aal5Sar,
    cell_header,
    cell_payload,
    cell_words,
    cpcs_pdu,
    crc32,
    crc32_update,
    odd_parity,
    split_cells,
)

CONTROL = REGISTERS["CONTROL"]
STATUS = REGISTERS["STATUS"]
TIMEOUT = REGISTERS["TIMEOUT"]
RX_CTX_ENABLE = 1 << 28
TX_CTX_ENABLE = 1 << 31


# set-up helpers

def make_sar(**quotas):
    sar = Aal5Sar()
    sar.write(CONTROL, 3)
    for name, value in quotas.items():
        sar.write(REGISTERS[name], value)
    return sar


def open_rx(sar, vc, queue=0):
    sar.write(REGISTERS["RX_CTX"] + vc, RX_CTX_ENABLE | queue << 24)


def open_tx(sar, vc, calendar=True):
    sar.write(REGISTERS["TX_CTX"] + vc, TX_CTX_ENABLE)
    if calendar:
        for slot in range(64):
            sar.write(REGISTERS["CALENDAR"] + slot, 0x100 | vc)


def pattern(length, seed=0):
    return bytes((seed * 37 + index * 11 + (index >> 8)) & 0xFF for index in range(length))


def offer_pdu(sar, phy, vci, pdu, vpi=0):
    payloads = split_cells(pdu)
    for index, payload in enumerate(payloads):
        last = 1 if index == len(payloads) - 1 else 0
        sar.receive_cell(phy, cell_words(vpi, vci, last, payload))


def offer_cell(sar, phy, vci, payload=bytes(CELL_PAYLOAD), last=0, vpi=0):
    sar.receive_cell(phy, cell_words(vpi, vci, last, payload))


def collect_cells(sar, cell_times):
    cells = []
    for _ in range(cell_times):
        sar.step_cell_time()
        while (cell := sar.pop_cell()) is not None:
            cells.append(cell)
    return cells


def loopback(transmitter, receiver, cell_times):
    frames = []
    for _ in range(cell_times):
        transmitter.step_cell_time()
        while (cell := transmitter.pop_cell()) is not None:
            receiver.receive_cell(cell.phy, cell.words)
        receiver.step_cell_time()
        while (frame := receiver.pop_frame()) is not None:
            frames.append(frame)
    return frames


def counters(sar):
    return {name: sar.counter(name) for name in STATISTICS if sar.counter(name)}


def check_slots(sar):
    owners = {}

    def claim(slot, owner):
        assert slot not in owners, f"slot {slot} held by {owners[slot]} and {owner}"
        owners[slot] = owner

    slot = sar.free_head
    for _ in range(sar.free_count):
        claim(slot, "free")
        slot = sar.link[slot] & 0xFF

    for vc in range(256):
        context = sar.rx_ctx[vc]
        slot = context & 0xFF
        for _ in range((context >> 16) & 0xFF):
            claim(slot, f"rx chain {vc}")
            slot = sar.link[slot] & 0xFF

    for queue in range(16):
        slot = sar.queue_head[queue]
        for _ in range(sar.queue_count[queue]):
            while True:
                claim(slot, f"queue {queue}")
                last = sar.link[slot] >> 8 & 1
                slot = sar.link[slot] & 0xFF
                if last:
                    break

    tx_slots = [0] * 4
    for vc in range(256):
        context = sar.tx_ctx[vc]
        slot = context & 0xFF
        for _ in range((context >> 16) & 0xFF):
            while True:
                claim(slot, f"tx chain {vc}")
                tx_slots[vc >> 6] += 1
                last = sar.link[slot] >> 8 & 1
                slot = sar.link[slot] & 0xFF
                if last:
                    break

    packet = sar.packet
    if packet is not None and packet.cells:
        slot = packet.head
        for _ in range(packet.cells):
            claim(slot, "packet")
            tx_slots[packet.vc >> 6] += 1
            slot = sar.link[slot] & 0xFF

    assert len(owners) == SLOTS
    assert sar.read(STATUS) & 0x1FF == sar.free_count
    assert sar.free_count + sar.rx_used + sar.tx_used == SLOTS
    assert sar.phy_used == tx_slots
    assert sar.tx_used == sum(tx_slots)


# crc-32

def test_crc_check_value():
    assert crc32(b"123456789") == 0xFC891918


def test_crc_residue():
    assert CRC_RESIDUE == 0xC704DD7B
    for length in (1, 40, 41, 48, 100, 1500):
        pdu = cpcs_pdu(pattern(length), uu=length & 0xFF)
        assert crc32_update(CRC_PRESET, pdu) == 0xC704DD7B


def test_crc_residue_detects_corruption():
    pdu = bytearray(cpcs_pdu(pattern(100)))
    pdu[17] ^= 0x04
    assert crc32_update(CRC_PRESET, bytes(pdu)) != 0xC704DD7B


def test_crc_of_segmented_packet():
    sar = make_sar()
    open_tx(sar, 9)
    data = b"123456789"
    sar.send_packet(9, data, uu=0)
    cells = collect_cells(sar, 4)
    assert len(cells) == 1
    payload = cell_payload(cells[0].words)
    body = data + bytes(31) + bytes([0, 0, 0, 9])
    assert payload[:44] == body
    assert int.from_bytes(payload[44:], "big") == crc32(body)


# segmentation

@pytest.mark.parametrize("length", list(range(41, 48)) + list(range(89, 96)) + [12185, 12191])
def test_pad_spills_into_extra_cell(length):
    sar = make_sar(TX_QUOTA=256, PHY_LIMIT=256)
    open_tx(sar, 3)
    data = pattern(length, seed=length)
    sar.send_packet(3, data, uu=0xA5)
    cells = collect_cells(sar, 3 * (length // 48) + 10)

    # one more cell than the data needs, with 41 to 47 bytes of pad
    assert len(cells) == length // 48 + 2
    pad = 88 - length % 48
    pdu = b"".join(cell_payload(cell.words) for cell in cells)
    assert pdu[:length] == data
    assert pdu[length:length + pad] == bytes(pad)
    assert pdu[-8:-4] == bytes([0xA5, 0, length >> 8, length & 0xFF])
    assert crc32_update(CRC_PRESET, pdu) == 0xC704DD7B
    assert pdu[-48:-8] == bytes(40)
    assert [cell_header(cell.words)[3] for cell in cells] == [0] * (len(cells) - 1) + [1]
    check_slots(sar)


@pytest.mark.parametrize("length", [1, 39, 40, 48, 88, 96, 1500])
def test_pad_fits_in_last_cell(length):
    sar = make_sar()
    open_tx(sar, 3)
    sar.send_packet(3, pattern(length), uu=7)
    cells = collect_cells(sar, 3 * (length // 48) + 10)
    assert len(cells) == length // 48 + 1
    pdu = b"".join(cell_payload(cell.words) for cell in cells)
    assert pdu == cpcs_pdu(pattern(length), uu=7)


def test_transmit_header_rebuilt():
    sar = make_sar()
    sar.write(REGISTERS["VPI"] + 2, 0x5C)
    sar.write(REGISTERS["VCI_BASE"] + 2, 0x1234)
    vc = 2 << 6 | 0x21
    open_tx(sar, vc)
    sar.send_packet(vc, pattern(60), uu=1)
    cells = collect_cells(sar, 6)
    assert [cell.phy for cell in cells] == [2, 2]
    for index, cell in enumerate(cells):
        assert cell_header(cell.words) == (0, 0x5C, 0x1234 + 0x21, index, 0)
        assert cell.words[2] == 0


def test_orphan_words_and_restart():
    sar = make_sar()
    open_tx(sar, 4)
    sar.packet_word(0x11111111)
    sar.packet_word(0x22222222, last=True)
    sar.packet_word(0x33333333, first=True, vc=4)
    sar.send_packet(4, pattern(20), uu=2)
    cells = collect_cells(sar, 6)
    assert counters(sar) == {"TX_DROP_ORPHAN": 3, "TX_PACKETS": 1, "TX_CELLS": 1}
    assert b"".join(cell_payload(cell.words) for cell in cells) == cpcs_pdu(pattern(20), uu=2)
    check_slots(sar)


def test_disabled_vc_drops_packet():
    sar = make_sar()
    sar.send_packet(6, pattern(200))
    sar.send_packet(6, pattern(10))
    collect_cells(sar, 10)
    assert counters(sar) == {"TX_DROP_OFF": 2}
    check_slots(sar)


# trailer checks

def receive_frames(sar, cell_times=20):
    frames = []
    for _ in range(cell_times):
        sar.step_cell_time()
        while (frame := sar.pop_frame()) is not None:
            frames.append(frame)
    return frames


def test_good_frame_delivered():
    sar = make_sar()
    open_rx(sar, 12, queue=5)
    data = pattern(130, seed=3)
    offer_pdu(sar, 0, 12, cpcs_pdu(data, uu=0x77))
    frames = receive_frames(sar)
    assert len(frames) == 1
    frame = frames[0]
    assert (frame.vc, frame.queue, frame.uu, frame.data, frame.error) == (12, 5, 0x77, data, False)
    assert counters(sar) == {"RX_CELLS": 3, "RX_FRAMES": 1, "FR_FRAMES": 1}
    assert sar.read(REGISTERS["RX_CRC"] + 12) == 0xC704DD7B
    check_slots(sar)


def test_zero_length_is_abort_before_crc():
    sar = make_sar()
    open_rx(sar, 1)
    pdu = bytearray(cpcs_pdu(pattern(60), length=0))
    pdu[-1] ^= 0xFF
    offer_pdu(sar, 0, 1, bytes(pdu))
    assert receive_frames(sar) == []
    assert counters(sar) == {"RX_CELLS": 2, "RX_ABORT": 1}
    check_slots(sar)


def test_crc_checked_before_length():
    sar = make_sar()
    open_rx(sar, 1)
    pdu = bytearray(cpcs_pdu(pattern(60), length=500))
    pdu[3] ^= 0x80
    offer_pdu(sar, 0, 1, bytes(pdu))
    assert receive_frames(sar) == []
    assert counters(sar) == {"RX_CELLS": 2, "RX_CRC_ERR": 1}
    check_slots(sar)


@pytest.mark.parametrize("length, good", [(40, False), (41, True), (60, True), (88, True), (89, False)])
def test_length_window_of_two_cells(length, good):
    sar = make_sar()
    open_rx(sar, 1)
    offer_pdu(sar, 0, 1, cpcs_pdu(pattern(60), uu=9, length=length))
    frames = receive_frames(sar)
    if good:
        assert counters(sar) == {"RX_CELLS": 2, "RX_FRAMES": 1, "FR_FRAMES": 1}
        assert frames[0].data == (pattern(60) + bytes(88))[:length]
    else:
        assert frames == []
        assert counters(sar) == {"RX_CELLS": 2, "RX_LEN_ERR": 1}
    check_slots(sar)


def test_cell_drops():
    sar = make_sar()
    sar.write(REGISTERS["VPI"] + 1, 3)
    sar.write(REGISTERS["VCI_BASE"] + 1, 100)
    open_rx(sar, 1 << 6 | 5)
    good = cell_words(3, 105, 0, pattern(48))

    # parity and start-of-cell errors
    bad_parity = [odd_parity(word) for word in good]
    bad_parity[26] ^= 1
    sar.receive_cell(1, good, parity=bad_parity)
    sar.receive_cell(1, good, soc=[0] + [0] * 26)
    sar.receive_cell(1, good, soc=[1] + [0] * 12 + [1] + [0] * 13)

    # lookup misses and non-user cells
    sar.receive_cell(1, cell_words(3, 99, 0, pattern(48)))
    sar.receive_cell(1, cell_words(3, 164, 0, pattern(48)))
    sar.receive_cell(1, cell_words(4, 105, 0, pattern(48)))
    sar.receive_cell(1, cell_words(3, 105, 4, pattern(48)))
    sar.receive_cell(0, good)

    # disabled VC
    sar.receive_cell(1, cell_words(3, 106, 0, pattern(48)))
    receive_frames(sar, 12)
    assert counters(sar) == {"RX_DROP_ERR": 3, "RX_DROP_VC": 5, "RX_DROP_OFF": 1}

    sar.write(CONTROL, 0)
    sar.receive_cell(1, good)
    receive_frames(sar, 2)
    assert sar.counter("RX_DROP_OFF") == 2
    assert sar.counter("RX_CELLS") == 0

    sar.write(CONTROL, 1)
    sar.receive_cell(1, good)
    receive_frames(sar, 2)
    assert sar.counter("RX_CELLS") == 1
    check_slots(sar)


# maximum length

def test_maximum_length_loopback():
    transmitter = make_sar(TX_QUOTA=256, PHY_LIMIT=256)
    receiver = make_sar(RX_QUOTA=256)
    open_tx(transmitter, 7)
    open_rx(receiver, 7, queue=2)
    data = pattern(12232, seed=5)
    transmitter.send_packet(7, data, uu=0x3C)

    # hold the reader so that the queued frame can be inspected
    receiver.pkt_out_ready = False
    frames = loopback(transmitter, receiver, 800)
    assert frames == []
    assert transmitter.counter("TX_CELLS") == 255
    assert receiver.read(REGISTERS["QUEUE_LEN"] + 2) == 1
    assert receiver.read(REGISTERS["RX_USED"]) == 255
    head = receiver.queue_head[2]
    assert (receiver.read(REGISTERS["LINK"] + head) >> 9) & 0x3FFF == 12232
    check_slots(receiver)

    receiver.pkt_out_ready = True
    frames = receive_frames(receiver, 300)
    assert len(frames) == 1
    assert (frames[0].data, frames[0].uu, frames[0].queue) == (data, 0x3C, 2)
    assert counters(receiver) == {"RX_CELLS": 255, "RX_FRAMES": 1, "FR_FRAMES": 1}
    check_slots(receiver)


def test_transmit_packet_over_maximum_dropped():
    sar = make_sar(TX_QUOTA=256, PHY_LIMIT=256)
    open_tx(sar, 7)
    sar.write(CONTROL, 1)
    sar.send_packet(7, pattern(12233))
    sar.send_packet(7, pattern(100))
    collect_cells(sar, 300)
    assert counters(sar) == {"TX_DROP_LONG": 1, "TX_PACKETS": 1}
    assert sar.read(REGISTERS["TX_USED"]) == 3
    check_slots(sar)


@pytest.mark.parametrize("last", [0, 1])
def test_receive_chain_over_maximum_freed(last):
    sar = make_sar(RX_QUOTA=256)
    open_rx(sar, 2)
    for _ in range(255):
        offer_cell(sar, 0, 2)
    offer_cell(sar, 0, 2, last=last)
    offer_cell(sar, 0, 2, payload=cpcs_pdu(pattern(10)), last=1)
    receive_frames(sar, 260)
    expected = {"RX_CELLS": 256, "RX_OVERSIZE": 1, "RX_FRAMES": 1, "FR_FRAMES": 1}
    assert counters(sar) == expected
    check_slots(sar)


# slot pool

def test_receive_quota_exhaustion():
    sar = make_sar(RX_QUOTA=4)
    open_rx(sar, 1)
    offer_pdu(sar, 0, 1, cpcs_pdu(pattern(270)))
    receive_frames(sar, 10)

    # the fifth cell is refused and takes its chain with it, then the last cell fails alone
    assert counters(sar) == {"RX_CELLS": 5, "RX_DROP_BUF": 1, "RX_CRC_ERR": 1}
    assert sar.read(REGISTERS["RX_USED"]) == 0
    check_slots(sar)

    offer_pdu(sar, 0, 1, cpcs_pdu(pattern(100)))
    assert len(receive_frames(sar, 6)) == 1


def test_receive_quota_counts_queued_frames():
    sar = make_sar(RX_QUOTA=3)
    open_rx(sar, 1)
    sar.pkt_out_ready = False
    for seed in range(4):
        offer_pdu(sar, 0, 1, cpcs_pdu(pattern(20, seed)))
    receive_frames(sar, 6)
    assert sar.read(REGISTERS["QUEUE_LEN"]) == 3
    assert counters(sar) == {"RX_CELLS": 3, "RX_FRAMES": 3, "RX_DROP_BUF": 1}
    sar.pkt_out_ready = True
    assert [frame.data for frame in receive_frames(sar, 6)] == [pattern(20, seed) for seed in range(3)]
    check_slots(sar)


def test_transmit_quota_and_phy_limit():
    sar = make_sar(TX_QUOTA=3)
    sar.write(REGISTERS["PHY_LIMIT"] + 1, 2)
    sar.write(CONTROL, 1)
    open_tx(sar, 1, calendar=False)
    open_tx(sar, 1 << 6 | 1, calendar=False)

    # four cells exceed the quota, three exceed the limit of PHY 1
    sar.send_packet(1, pattern(150))
    sar.send_packet(1 << 6 | 1, pattern(100))
    sar.send_packet(1, pattern(100))
    collect_cells(sar, 12)
    assert counters(sar) == {"TX_DROP_BUF": 2, "TX_PACKETS": 1}
    assert sar.read(REGISTERS["TX_USED"]) == 3
    assert sar.read(REGISTERS["PHY_USED"]) == 3
    assert sar.read(REGISTERS["PHY_USED"] + 1) == 0
    check_slots(sar)


def test_free_list_empty():
    sar = make_sar(RX_QUOTA=256, TX_QUOTA=256, PHY_LIMIT=256)
    sar.write(CONTROL, 1)
    open_tx(sar, 0, calendar=False)
    open_rx(sar, 1)
    for _ in range(25):
        sar.send_packet(0, pattern(472))
    collect_cells(sar, 260)
    assert sar.read(REGISTERS["TX_USED"]) == 250
    offer_pdu(sar, 0, 1, cpcs_pdu(pattern(440)))
    receive_frames(sar, 12)
    assert sar.read(STATUS) & 0x1FF == 6
    assert counters(sar)["RX_DROP_BUF"] == 1
    assert counters(sar)["RX_CELLS"] == 9
    check_slots(sar)


# timeout

def freed_at(sar, limit):
    for _ in range(limit):
        sar.step_cell_time()
        if sar.counter("RX_TIMEOUT"):
            return sar.cell_time
    return None


@pytest.mark.parametrize("limit, period", [(1, 0), (2, 0), (6, 0), (1, 1)])
def test_timeout_frees_stale_chain(limit, period):
    sar = make_sar()
    sar.write(TIMEOUT, period << 16 | limit)
    open_rx(sar, 200)
    tick = (period + 1) * 256
    sar.step_cell_time(100)
    start = sar.cell_time
    offer_cell(sar, 3, 200 - 192)
    freed = freed_at(sar, (limit + 3) * tick)
    assert freed is not None
    assert limit * tick < freed - start <= (limit + 1) * tick + 256
    assert sar.read(REGISTERS["RX_USED"]) == 0
    assert (sar.read(REGISTERS["RX_CTX"] + 200) >> 16) & 0xFF == 0
    check_slots(sar)


def test_timeout_disabled():
    sar = make_sar()
    open_rx(sar, 5)
    offer_cell(sar, 0, 5)
    sar.step_cell_time(4000)
    assert sar.counter("RX_TIMEOUT") == 0
    assert sar.read(REGISTERS["RX_USED"]) == 1


def test_cell_in_scan_cell_time_wins():
    sar = make_sar()
    sar.write(TIMEOUT, 1)
    open_rx(sar, 5)
    offer_cell(sar, 0, 5)
    sar.step_cell_time()

    # the scanner would free VC 5 at cell time 517, and a cell of VC 5 arrives then
    sar.step_cell_time(517 - sar.cell_time)
    offer_cell(sar, 0, 5)
    sar.step_cell_time()
    assert sar.counter("RX_TIMEOUT") == 0
    assert (sar.read(REGISTERS["RX_CTX"] + 5) >> 16) & 0xFF == 2

    assert freed_at(sar, 1000) == 1030
    check_slots(sar)


def test_timeout_then_remaining_cells_fail():
    sar = make_sar()
    sar.write(TIMEOUT, 1)
    open_rx(sar, 5)
    cells = split_cells(cpcs_pdu(pattern(100)))
    offer_cell(sar, 0, 5, cells[0])
    freed_at(sar, 1000)
    offer_cell(sar, 0, 5, cells[1])
    offer_cell(sar, 0, 5, cells[2], last=1)
    receive_frames(sar, 4)
    assert counters(sar) == {"RX_CELLS": 3, "RX_TIMEOUT": 1, "RX_CRC_ERR": 1}
    check_slots(sar)


# same VCI on four PHYs

def configure_phys(sar):
    for phy in range(4):
        sar.write(REGISTERS["VPI"] + phy, 1)
        sar.write(REGISTERS["VCI_BASE"] + phy, 32)


def test_same_vci_on_four_phys_receive():
    sar = make_sar()
    configure_phys(sar)
    for phy in range(4):
        open_rx(sar, phy << 6 | 8, queue=phy)
    pdus = [split_cells(cpcs_pdu(pattern(130, phy), uu=phy)) for phy in range(4)]

    # interleave cell by cell
    for index in range(3):
        for phy in range(4):
            offer_cell(sar, phy, 40, pdus[phy][index], last=int(index == 2), vpi=1)
    frames = receive_frames(sar, 20)
    assert sorted((frame.vc, frame.queue, frame.uu, frame.data) for frame in frames) == [
        (phy << 6 | 8, phy, phy, pattern(130, phy)) for phy in range(4)
    ]
    assert counters(sar) == {"RX_CELLS": 12, "RX_FRAMES": 4, "FR_FRAMES": 4}
    check_slots(sar)


def test_same_vci_on_four_phys_transmit():
    transmitter = make_sar()
    receiver = make_sar()
    for sar in (transmitter, receiver):
        configure_phys(sar)
    for phy in range(4):
        vc = phy << 6 | 8
        open_tx(transmitter, vc, calendar=False)
        open_rx(receiver, vc, queue=phy)
        for slot in range(phy, 64, 4):
            transmitter.write(REGISTERS["CALENDAR"] + slot, 0x100 | vc)
        transmitter.send_packet(vc, pattern(200, phy), uu=phy)
    frames = loopback(transmitter, receiver, 60)
    assert sorted((frame.vc, frame.data) for frame in frames) == [
        (phy << 6 | 8, pattern(200, phy)) for phy in range(4)
    ]
    check_slots(transmitter)
    check_slots(receiver)


# calendar and PHY room

def test_stopped_phy_does_not_hold_up_others():
    sar = make_sar()
    vcs = [phy << 6 | 1 for phy in range(4)]
    for slot in range(64):
        sar.write(REGISTERS["CALENDAR"] + slot, 0x100 | vcs[slot % 4])
    for vc in vcs:
        open_tx(sar, vc, calendar=False)
        for _ in range(3):
            sar.send_packet(vc, pattern(80))
    sar.set_phy_room(2, False)

    cells = collect_cells(sar, 64)
    sent = [sum(1 for cell in cells if cell.phy == phy) for phy in range(4)]
    assert sent == [6, 6, 0, 6]
    assert (sar.read(REGISTERS["TX_CTX"] + vcs[2]) >> 16) & 0xFF == 3
    assert sar.read(REGISTERS["PHY_USED"] + 2) == 6

    sar.set_phy_room(2, True)
    cells = collect_cells(sar, 64)
    assert [cell.phy for cell in cells] == [2] * 6
    check_slots(sar)


def test_adjacent_slots_of_one_phy():
    sar = make_sar()
    sar.write(CONTROL, 1)
    open_tx(sar, 1, calendar=False)
    open_tx(sar, 2, calendar=False)
    sar.write(REGISTERS["CALENDAR"] + 0, 0x100 | 1)
    sar.write(REGISTERS["CALENDAR"] + 1, 0x100 | 2)
    sar.write(REGISTERS["CALENDAR"] + 2, 0x100 | 2)
    sar.write(REGISTERS["CALENDAR"] + 3, 0x100 | 5)
    sar.send_packet(1, pattern(10))
    sar.send_packet(2, pattern(10))
    sar.send_packet(2, pattern(20))
    sar.step_cell_time(64)
    sar.write(CONTROL, 3)

    # slot 1 passes unused because PHY 0 is still busy with the cell of slot 0
    sent = []
    for _ in range(4):
        before = sar.counter("TX_CELLS")
        sar.step_cell_time()
        sent.append(sar.counter("TX_CELLS") - before)
    assert sent == [1, 0, 1, 0]
    check_slots(sar)


def test_calendar_slot_rules():
    sar = make_sar()
    open_tx(sar, 1, calendar=False)
    sar.write(REGISTERS["CALENDAR"] + 10, 1)
    sar.send_packet(1, pattern(10))
    sar.step_cell_time(64)
    assert sar.counter("TX_CELLS") == 0

    sar.write(REGISTERS["CALENDAR"] + 10, 0x101)
    sar.write(CONTROL, 1)
    sar.step_cell_time(64)
    assert sar.counter("TX_CELLS") == 0

    sar.write(CONTROL, 3)
    sar.step_cell_time(64)
    assert sar.counter("TX_CELLS") == 1


# frame reader

def test_queues_served_round_robin():
    sar = make_sar()
    open_rx(sar, 1, queue=3)
    open_rx(sar, 2, queue=7)
    sar.pkt_out_ready = False
    offer_pdu(sar, 0, 1, cpcs_pdu(pattern(10, 1)))
    offer_pdu(sar, 0, 1, cpcs_pdu(pattern(10, 2)))
    offer_pdu(sar, 0, 2, cpcs_pdu(pattern(10, 3)))
    receive_frames(sar, 4)
    assert [sar.read(REGISTERS["QUEUE_LEN"] + queue) for queue in (3, 7)] == [2, 1]
    sar.pkt_out_ready = True
    frames = receive_frames(sar, 4)
    assert [(frame.queue, frame.data) for frame in frames] == [
        (3, pattern(10, 1)),
        (7, pattern(10, 3)),
        (3, pattern(10, 2)),
    ]


# registers

def test_register_reset_values():
    sar = Aal5Sar()
    expected = {
        "ID": 0x5A55,
        "CONTROL": 0,
        "STATUS": 256 | 1 << 16,
        "RX_QUOTA": 128,
        "TX_QUOTA": 128,
        "RX_USED": 0,
        "TX_USED": 0,
        "TIMEOUT": 0,
    }
    for name, value in expected.items():
        assert sar.read(REGISTERS[name]) == value
    for phy in range(4):
        assert sar.read(REGISTERS["VPI"] + phy) == 0
        assert sar.read(REGISTERS["VCI_BASE"] + phy) == 0
        assert sar.read(REGISTERS["PHY_LIMIT"] + phy) == 32
        assert sar.read(REGISTERS["PHY_USED"] + phy) == 0
    for name in STATISTICS:
        assert sar.counter(name) == 0
    for slot in range(256):
        assert sar.read(REGISTERS["LINK"] + slot) == (slot + 1) & 0xFF
        assert sar.read(REGISTERS["RX_CTX"] + slot) == 0
        assert sar.read(REGISTERS["TX_CTX"] + slot) == 0
        assert sar.read(REGISTERS["RX_CRC"] + slot) == 0
    for slot in range(64):
        assert sar.read(REGISTERS["CALENDAR"] + slot) == 0
    check_slots(sar)


def test_read_only_and_unused_addresses():
    sar = Aal5Sar()
    for address in (0x000, 0x002, 0x00E, 0x014, 0x020, 0x040, 0x100, 0x400, 0x003, 0x019, 0x055, 0x540, 0x7FF):
        before = sar.read(address)
        sar.write(address, 0xFFFFFFFF)
        assert sar.read(address) == before
    for address in (0x003, 0x019, 0x030, 0x055, 0x0FF, 0x540, 0x600, 0x7FF):
        assert sar.read(address) == 0
    sar.write(TIMEOUT, 0xFFFFFFFF)
    assert sar.read(TIMEOUT) == 0xFFFF0007
    sar.write(CONTROL, 0xFF)
    assert sar.read(CONTROL) == 3


def test_context_write_keeps_engine_fields():
    sar = make_sar()
    open_rx(sar, 9, queue=1)
    offer_cell(sar, 0, 9)
    offer_cell(sar, 0, 9)
    sar.step_cell_time(2)
    engine = sar.read(REGISTERS["RX_CTX"] + 9) & 0xE0FFFFFF
    sar.write(REGISTERS["RX_CTX"] + 9, 0x00000000 | RX_CTX_ENABLE | 0xF << 24)
    assert sar.read(REGISTERS["RX_CTX"] + 9) == engine | RX_CTX_ENABLE | 0xF << 24
    sar.write(REGISTERS["RX_CTX"] + 9, 0xFFFFFFFF)
    assert sar.read(REGISTERS["RX_CTX"] + 9) == engine | 0x1F << 24

    # the frame completes onto the queue in force at its last cell
    offer_cell(sar, 0, 9, cpcs_pdu(bytes(96) + pattern(1))[-48:], last=1)
    sar.pkt_out_ready = False
    sar.step_cell_time()
    assert sar.read(REGISTERS["QUEUE_LEN"] + 15) == 1

    open_tx(sar, 9, calendar=False)
    sar.write(REGISTERS["TX_CTX"] + 9, 0x7FFFFFFF)
    assert sar.read(REGISTERS["TX_CTX"] + 9) == 0
    check_slots(sar)


# resets

def busy_sar():
    sar = make_sar(RX_QUOTA=100, TIMEOUT=3)
    sar.write(REGISTERS["VPI"] + 1, 1)
    open_rx(sar, 1, queue=0)
    open_rx(sar, 2, queue=1)
    open_tx(sar, 3)
    return sar


def test_core_reset_mid_traffic():
    sar = busy_sar()
    offer_pdu(sar, 0, 1, cpcs_pdu(pattern(400)))
    sar.send_packet(3, pattern(600))
    sar.send_packet(3, pattern(30))
    sar.step_cell_time(9)
    assert sar.reading is not None
    assert sar.packet is not None
    while sar.pop_cell():
        pass

    sar.core_reset()

    # the open frame is closed with the error beat
    frame = sar.pop_frame()
    assert frame.error and frame.queue == 0 and frame.vc == 1
    assert sar.pop_frame() is None

    for name in STATISTICS:
        assert sar.counter(name) == 0
    assert sar.read(STATUS) == 256 | 1 << 16
    assert sar.read(CONTROL) == 0
    assert sar.read(REGISTERS["RX_QUOTA"]) == 128
    assert sar.read(REGISTERS["TIMEOUT"]) == 0
    assert sar.read(REGISTERS["VPI"] + 1) == 0
    assert sar.read(REGISTERS["RX_CTX"] + 1) == 0
    assert sar.read(REGISTERS["TX_CTX"] + 3) == 0
    assert all(sar.read(REGISTERS["CALENDAR"] + slot) == 0 for slot in range(64))
    check_slots(sar)

    # first cell time after the reset
    sar.write(CONTROL, 3)
    open_rx(sar, 1)
    open_tx(sar, 3)
    offer_pdu(sar, 0, 1, cpcs_pdu(pattern(30)))
    frames = receive_frames(sar, 1)
    assert [frame.data for frame in frames] == [pattern(30)]

    # the rest of the interrupted packet is discarded without a count, the next one is sent
    cells = collect_cells(sar, 20)
    assert len(cells) == 1
    assert cell_payload(cells[0].words) == cpcs_pdu(pattern(30))
    assert counters(sar) == {"RX_CELLS": 1, "RX_FRAMES": 1, "FR_FRAMES": 1, "TX_PACKETS": 1, "TX_CELLS": 1}
    check_slots(sar)


def test_cell_reset_mid_traffic():
    sar = busy_sar()
    sar.pkt_out_ready = False
    offer_pdu(sar, 0, 2, cpcs_pdu(pattern(50, 2)))
    pdu = split_cells(cpcs_pdu(pattern(130, 1)))
    offer_cell(sar, 0, 1, pdu[0])
    sar.step_cell_time(3)
    offer_cell(sar, 0, 1, pdu[1])
    context = sar.read(REGISTERS["RX_CTX"] + 1)

    sar.cell_reset(cell_in_flight=True)

    assert sar.counter("RX_DROP_RESET") == 2
    assert sar.read(REGISTERS["RX_CTX"] + 1) == context
    assert sar.read(REGISTERS["QUEUE_LEN"] + 1) == 1
    check_slots(sar)

    # first cell time after the reset: the last cell completes a chain with a cell missing
    offer_cell(sar, 0, 1, pdu[2], last=1)
    sar.pkt_out_ready = True
    frames = receive_frames(sar, 6)
    assert [(frame.queue, frame.data) for frame in frames] == [(1, pattern(50, 2))]
    assert counters(sar) == {"RX_CELLS": 4, "RX_FRAMES": 1, "FR_FRAMES": 1, "RX_CRC_ERR": 1, "RX_DROP_RESET": 2}
    check_slots(sar)


def test_cell_reset_loses_queued_transmit_cell():
    sar = busy_sar()
    pdu = split_cells(cpcs_pdu(pattern(200)))
    sar.send_packet(3, pattern(200))
    sar.step_cell_time(7)
    assert len(sar.tx_fifo) == 1

    sar.cell_reset()

    assert not sar.tx_fifo
    cells = collect_cells(sar, 20)
    assert [cell_payload(cell.words) for cell in cells] == [pdu[0]] + pdu[2:]
    assert sar.counter("TX_CELLS") == 5
    check_slots(sar)


def test_pkt_reset_mid_traffic():
    sar = busy_sar()
    sar.write(CONTROL, 1)
    offer_pdu(sar, 0, 1, cpcs_pdu(pattern(200, 1)))
    offer_pdu(sar, 0, 2, cpcs_pdu(pattern(20, 2)))
    sar.send_packet(3, pattern(300))
    sar.send_packet(3, pattern(30))
    sar.step_cell_time(5)
    assert sar.reading is not None and sar.reading.queue == 0
    assert sar.packet is not None

    sar.pkt_reset()

    assert sar.counter("TX_DROP_RESET") == 1
    assert sar.counter("FR_DROP_RESET") == 1
    assert sar.read(REGISTERS["TX_USED"]) == 0
    assert sar.read(REGISTERS["RX_USED"]) == 0
    check_slots(sar)

    # first cell time after the reset
    frames = receive_frames(sar, 20)
    assert [(frame.queue, frame.data) for frame in frames] == [(1, pattern(20, 2))]
    assert sar.counter("TX_PACKETS") == 1
    assert sar.counter("TX_DROP_ORPHAN") == 0
    assert sar.read(REGISTERS["TX_USED"]) == 1
    check_slots(sar)


def test_reg_reset_keeps_core_state():
    sar = busy_sar()
    offer_pdu(sar, 0, 1, cpcs_pdu(pattern(200, 1)))
    sar.send_packet(3, pattern(100))
    sar.step_cell_time(2)
    addresses = list(range(0x000, 0x060)) + list(range(0x100, 0x540))
    before = [sar.read(address) for address in addresses]
    sar.reg_reset()
    assert [sar.read(address) for address in addresses] == before
    sar.step_cell_time(10)
    assert sar.pop_frame().data == pattern(200, 1)
    check_slots(sar)
