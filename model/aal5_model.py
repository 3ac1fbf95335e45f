from collections import deque
from dataclasses import dataclass, field

CRC_POLYNOMIAL = 0x04C11DB7
CRC_PRESET = 0xFFFFFFFF
CRC_RESIDUE = 0xC704DD7B

CELL_PAYLOAD = 48
CELL_WORDS = 27
HEADER_WORDS = 3
TRAILER_BYTES = 8
SLOTS = 256
VCS = 256
QUEUES = 16
PHYS = 4
CALENDAR_SLOTS = 64
MAX_CELLS = 255
BLOCK_ID = 0x5A55

REGISTERS = {
    "ID": 0x000,
    "CONTROL": 0x001,
    "STATUS": 0x002,
    "VPI": 0x004,
    "VCI_BASE": 0x008,
    "RX_QUOTA": 0x00C,
    "TX_QUOTA": 0x00D,
    "RX_USED": 0x00E,
    "TX_USED": 0x00F,
    "PHY_LIMIT": 0x010,
    "PHY_USED": 0x014,
    "TIMEOUT": 0x018,
    "QUEUE_LEN": 0x020,
    "RX_CRC": 0x100,
    "RX_CTX": 0x200,
    "TX_CTX": 0x300,
    "LINK": 0x400,
    "CALENDAR": 0x500,
}

STATISTICS = (
    "RX_CELLS",
    "RX_FRAMES",
    "RX_CRC_ERR",
    "RX_LEN_ERR",
    "RX_ABORT",
    "RX_TIMEOUT",
    "RX_OVERSIZE",
    "RX_DROP_ERR",
    "RX_DROP_VC",
    "RX_DROP_OFF",
    "RX_DROP_BUF",
    "RX_DROP_RESET",
    "TX_CELLS",
    "TX_PACKETS",
    "TX_DROP_OFF",
    "TX_DROP_LONG",
    "TX_DROP_BUF",
    "TX_DROP_ORPHAN",
    "TX_DROP_RESET",
    "FR_FRAMES",
    "FR_DROP_RESET",
)
STATISTICS_BASE = 0x040
for _index, _name in enumerate(STATISTICS):
    REGISTERS[_name] = STATISTICS_BASE + _index

CONTROL_RX_ENABLE = 1 << 0
CONTROL_TX_ENABLE = 1 << 1
STATUS_READY = 1 << 16
RX_CTX_WRITE_MASK = 0x1F000000
TX_CTX_WRITE_MASK = 0x80000000


# crc-32, msb first

def _crc_table():
    table = []
    for byte in range(256):
        crc = byte << 24
        for _ in range(8):
            if crc & 0x80000000:
                crc = (crc << 1) ^ CRC_POLYNOMIAL
            else:
                crc <<= 1
        table.append(crc & 0xFFFFFFFF)
    return table


CRC_TABLE = _crc_table()


def crc32_update(crc, data):
    for byte in data:
        crc = ((crc << 8) & 0xFFFFFFFF) ^ CRC_TABLE[(crc >> 24) ^ byte]
    return crc


def crc32(data):
    return crc32_update(CRC_PRESET, data) ^ 0xFFFFFFFF


# cpcs-pdu and cell helpers

def pad_length(length):
    return -(length + TRAILER_BYTES) % CELL_PAYLOAD


def cpcs_pdu(data, uu=0, cpi=0, length=None):
    if length is None:
        length = len(data)
    body = bytes(data) + bytes(pad_length(len(data))) + bytes([uu, cpi]) + length.to_bytes(2, "big")
    return body + crc32(body).to_bytes(4, "big")


def split_cells(pdu):
    return [bytes(pdu[start:start + CELL_PAYLOAD]) for start in range(0, len(pdu), CELL_PAYLOAD)]


def odd_parity(word):
    return (bin(word & 0xFFFF).count("1") + 1) & 1


def cell_words(vpi, vci, pti, payload, gfc=0, clp=0, hec=0, udf=0):
    if len(payload) != CELL_PAYLOAD:
        raise ValueError("a cell carries 48 payload bytes")
    octets = [
        (gfc & 0xF) << 4 | (vpi >> 4) & 0xF,
        (vpi & 0xF) << 4 | (vci >> 12) & 0xF,
        (vci >> 4) & 0xFF,
        (vci & 0xF) << 4 | (pti & 7) << 1 | (clp & 1),
        hec & 0xFF,
        udf & 0xFF,
    ]
    octets.extend(payload)
    return [octets[2 * index] << 8 | octets[2 * index + 1] for index in range(CELL_WORDS)]


def cell_header(words):
    gfc = words[0] >> 12
    vpi = (words[0] >> 4) & 0xFF
    vci = (words[0] & 0xF) << 12 | words[1] >> 4
    pti = (words[1] >> 1) & 7
    clp = words[1] & 1
    return gfc, vpi, vci, pti, clp


def cell_payload(words):
    payload = bytearray()
    for word in words[HEADER_WORDS:]:
        payload.append(word >> 8)
        payload.append(word & 0xFF)
    return bytes(payload)


def _field(word, lsb, width):
    return (word >> lsb) & ((1 << width) - 1)


def _with_field(word, lsb, width, value):
    mask = ((1 << width) - 1) << lsb
    return (word & ~mask) | ((value << lsb) & mask)


@dataclass
class Frame:
    vc: int
    queue: int
    uu: int
    data: bytes
    error: bool = False


@dataclass
class TxCell:
    phy: int
    words: list


@dataclass
class _Packet:
    vc: int
    staged: bytearray = field(default_factory=bytearray)
    length: int = 0
    uu: int = 0
    ended: bool = False
    trailer_pending: bool = False
    dropped: bool = False
    head: int = 0
    tail: int = 0
    cells: int = 0
    crc: int = CRC_PRESET


@dataclass
class _Reading:
    queue: int
    head: int
    slot: int
    vc: int
    length: int
    cells: int = 0
    data: bytearray = field(default_factory=bytearray)


class Aal5Sar:
    def __init__(self, fifo_depth=48):
        if fifo_depth % 2 or not 32 <= fifo_depth <= 56:
            raise ValueError("FIFO_DEPTH is even, 32 to 56")
        self.fifo_depth = fifo_depth
        self.rx_fifo = deque()
        self.packet_fifo = deque()
        self.tx_fifo = deque()
        self.cells_out = deque()
        self.frames_out = deque()
        self.phy_room = [True] * PHYS
        self.pkt_out_ready = True
        self.core_reset()

    # resets

    def core_reset(self):
        if getattr(self, "reading", None) is not None:
            reading = self.reading
            self.frames_out.append(Frame(reading.vc, reading.queue, 0, bytes(reading.data), error=True))

        # cells waiting in either cell FIFO are lost, and no transmit cell has started at a cell-time boundary
        self.rx_fifo.clear()
        self.tx_fifo.clear()

        self.control = 0
        self.vpi = [0] * PHYS
        self.vci_base = [0] * PHYS
        self.rx_quota = 128
        self.tx_quota = 128
        self.phy_limit = [32] * PHYS
        self.timeout = 0
        self.stats = dict.fromkeys(STATISTICS, 0)

        # state after the initialization pass, which is taken as already done
        self.link = [(slot + 1) & 0xFF for slot in range(SLOTS)]
        self.rx_crc = [0] * VCS
        self.rx_ctx = [0] * VCS
        self.tx_ctx = [0] * VCS
        self.calendar = [0] * CALENDAR_SLOTS
        self.payload = [bytes(CELL_PAYLOAD)] * SLOTS

        self.free_head = 0
        self.free_tail = SLOTS - 1
        self.free_count = SLOTS
        self.queue_head = [0] * QUEUES
        self.queue_tail = [0] * QUEUES
        self.queue_count = [0] * QUEUES
        self.rx_used = 0
        self.tx_used = 0
        self.phy_used = [0] * PHYS

        self.cell_time = 0
        self.tick = 0
        self.prescaler = 0
        self.next_queue = 0
        self.reading = None
        self.phy_busy = [False] * PHYS
        self.phy_done = []

        # an open packet is lost and the rest of it is discarded
        packet = getattr(self, "packet", None)
        self.discarding = packet is not None and not packet.ended
        self.packet = None

    def cell_reset(self, cell_in_flight=False):
        # every cell that had entered the receive FIFO and was not committed counts once
        lost = len(self.rx_fifo) + (1 if cell_in_flight else 0)
        self.rx_fifo.clear()
        self._count("RX_DROP_RESET", lost)
        self.tx_fifo.clear()
        self.phy_busy = [False] * PHYS
        self.phy_done = []

    def pkt_reset(self):
        packet = self.packet
        if packet is not None and not packet.dropped:
            self._drop_packet("TX_DROP_RESET")
        self.discarding = packet is not None and not packet.ended
        self.packet = None

        reading = self.reading
        if reading is not None:
            self.reading = None
            last_slot, cells = self._frame_end(reading.head)
            self._pop_queue(reading.queue, last_slot)
            self._free_chain(reading.head, last_slot, cells)
            self._count("FR_DROP_RESET")
            self.next_queue = (reading.queue + 1) % QUEUES

    def reg_reset(self):
        # only the register-side handshake is cleared, and every access here completes at once
        pass

    # stimulus

    def receive_cell(self, phy, words, soc=None, parity=None):
        if len(words) != CELL_WORDS:
            raise ValueError("a UTOPIA cell is 27 words")
        words = [word & 0xFFFF for word in words]
        if soc is None:
            soc = [1] + [0] * (CELL_WORDS - 1)
        if parity is None:
            parity = [odd_parity(word) for word in words]
        errored = soc[0] != 1 or any(soc[1:])
        errored = errored or any(bit != odd_parity(word) for word, bit in zip(words, parity))
        self.rx_fifo.append((phy & 3, words, errored))

    def packet_word(self, data, first=False, last=False, last_bytes=0, vc=0, uu=0):
        self.packet_fifo.append((data & 0xFFFFFFFF, bool(first), bool(last), last_bytes & 3, vc & 0xFF, uu & 0xFF))

    def send_packet(self, vc, data, uu=0):
        if not data:
            raise ValueError("a packet holds at least one byte")
        words = [data[start:start + 4] for start in range(0, len(data), 4)]
        for index, chunk in enumerate(words):
            first = index == 0
            last = index == len(words) - 1
            value = int.from_bytes(chunk.ljust(4, b"\0"), "big")
            self.packet_word(value, first, last, len(chunk) & 3, vc, uu)

    def set_phy_room(self, phy, room):
        self.phy_room[phy] = bool(room)

    # results

    def pop_frame(self):
        return self.frames_out.popleft() if self.frames_out else None

    def pop_cell(self):
        return self.cells_out.popleft() if self.cells_out else None

    # cell time

    def step_cell_time(self, count=1):
        for _ in range(count):
            self._send_utopia()
            self._receive()
            self._segment()
            self._schedule()
            self._read_frame()
            self._scan()
            self._end_cell_time()

    def _end_cell_time(self):
        for phy in self.phy_done:
            self.phy_busy[phy] = False
        self.phy_done = []

        self.cell_time += 1
        self.prescaler += 1
        if self.prescaler >= (_field(self.timeout, 16, 16) + 1) * 256:
            self.prescaler = 0
            self.tick = (self.tick + 1) & 7

    # register port

    def read(self, address):
        address &= 0x7FF
        index = address & 0xFF
        if address == REGISTERS["ID"]:
            return BLOCK_ID
        if address == REGISTERS["CONTROL"]:
            return self.control
        if address == REGISTERS["STATUS"]:
            return self.free_count | STATUS_READY
        if 0x004 <= address <= 0x007:
            return self.vpi[address - 0x004]
        if 0x008 <= address <= 0x00B:
            return self.vci_base[address - 0x008]
        if address == REGISTERS["RX_QUOTA"]:
            return self.rx_quota
        if address == REGISTERS["TX_QUOTA"]:
            return self.tx_quota
        if address == REGISTERS["RX_USED"]:
            return self.rx_used
        if address == REGISTERS["TX_USED"]:
            return self.tx_used
        if 0x010 <= address <= 0x013:
            return self.phy_limit[address - 0x010]
        if 0x014 <= address <= 0x017:
            return self.phy_used[address - 0x014]
        if address == REGISTERS["TIMEOUT"]:
            return self.timeout
        if 0x020 <= address <= 0x02F:
            return self.queue_count[address - 0x020] & 0x1FF
        if STATISTICS_BASE <= address < STATISTICS_BASE + len(STATISTICS):
            return self.stats[STATISTICS[address - STATISTICS_BASE]] & 0xFFFF
        if address >> 8 == 1:
            return self.rx_crc[index]
        if address >> 8 == 2:
            return self.rx_ctx[index]
        if address >> 8 == 3:
            return self.tx_ctx[index]
        if address >> 8 == 4:
            return self.link[index]
        if 0x500 <= address < 0x500 + CALENDAR_SLOTS:
            return self.calendar[address - 0x500]
        return 0

    def write(self, address, value):
        address &= 0x7FF
        value &= 0xFFFFFFFF
        index = address & 0xFF
        if address == REGISTERS["CONTROL"]:
            self.control = value & 3
        elif 0x004 <= address <= 0x007:
            self.vpi[address - 0x004] = value & 0xFF
        elif 0x008 <= address <= 0x00B:
            self.vci_base[address - 0x008] = value & 0xFFFF
        elif address == REGISTERS["RX_QUOTA"]:
            self.rx_quota = value & 0x1FF
        elif address == REGISTERS["TX_QUOTA"]:
            self.tx_quota = value & 0x1FF
        elif 0x010 <= address <= 0x013:
            self.phy_limit[address - 0x010] = value & 0x1FF
        elif address == REGISTERS["TIMEOUT"]:
            self.timeout = value & 0xFFFF0007
        elif address >> 8 == 2:
            self.rx_ctx[index] = (self.rx_ctx[index] & ~RX_CTX_WRITE_MASK) | (value & RX_CTX_WRITE_MASK)
        elif address >> 8 == 3:
            self.tx_ctx[index] = (self.tx_ctx[index] & ~TX_CTX_WRITE_MASK) | (value & TX_CTX_WRITE_MASK)
        elif 0x500 <= address < 0x500 + CALENDAR_SLOTS:
            self.calendar[address - 0x500] = value & 0x1FF

    def counter(self, name):
        return self.read(REGISTERS[name])

    # slot pool

    def _count(self, name, amount=1):
        self.stats[name] = (self.stats[name] + amount) & 0xFFFF

    def _pop_slot(self):
        slot = self.free_head
        self.free_head = self.link[slot] & 0xFF
        self.free_count -= 1
        return slot

    def _set_next(self, slot, next_slot):
        self.link[slot] = (self.link[slot] & ~0xFF) | next_slot

    def _free_chain(self, head, tail, cells, phy=None):
        if cells == 0:
            return
        if self.free_count == 0:
            self.free_head = head
        else:
            self._set_next(self.free_tail, head)
        self.free_tail = tail
        self.free_count += cells
        if phy is None:
            self.rx_used -= cells
        else:
            self.tx_used -= cells
            self.phy_used[phy] -= cells

    def _relink(self, queue, head, tail):
        if self.queue_count[queue] == 0:
            self.queue_head[queue] = head
        else:
            self._set_next(self.queue_tail[queue], head)
        self.queue_tail[queue] = tail
        self.queue_count[queue] += 1

    def _frame_end(self, head):
        slot = head
        cells = 1
        while not _field(self.link[slot], 8, 1):
            slot = self.link[slot] & 0xFF
            cells += 1
        return slot, cells

    def _pop_queue(self, queue, last_slot):
        self.queue_head[queue] = self.link[last_slot] & 0xFF
        self.queue_count[queue] -= 1

    # receive

    def _lookup(self, phy, words):
        _, vpi, vci, pti, _ = cell_header(words)
        index = (vci - self.vci_base[phy]) & 0xFFFF
        if pti & 4 or vpi != self.vpi[phy] or index >= 64:
            return None, pti
        return phy << 6 | index, pti

    def _close_rx_chain(self, vc, free):
        context = self.rx_ctx[vc]
        cells = _field(context, 16, 8)
        if free:
            self._free_chain(_field(context, 0, 8), _field(context, 8, 8), cells)
        self.rx_ctx[vc] = context & 0xFF000000

    def _receive(self):
        if not self.rx_fifo:
            return
        phy, words, errored = self.rx_fifo.popleft()

        # cell checks
        if errored:
            self._count("RX_DROP_ERR")
            return
        if not self.control & CONTROL_RX_ENABLE:
            self._count("RX_DROP_OFF")
            return
        vc, pti = self._lookup(phy, words)
        if vc is None:
            self._count("RX_DROP_VC")
            return
        context = self.rx_ctx[vc]
        if not _field(context, 28, 1):
            self._count("RX_DROP_OFF")
            return
        cells = _field(context, 16, 8)
        if cells == MAX_CELLS:
            self._close_rx_chain(vc, free=True)
            self._count("RX_OVERSIZE")
            return
        last = pti & 1
        queue = _field(context, 24, 4)

        if self.rx_used + 1 > self.rx_quota or self.free_count == 0:
            self._close_rx_chain(vc, free=True)
            self._count("RX_DROP_BUF")
            return

        # append the cell
        slot = self._pop_slot()
        self.rx_used += 1
        payload = cell_payload(words)
        self.payload[slot] = payload
        crc = crc32_update(CRC_PRESET if cells == 0 else self.rx_crc[vc], payload)
        self.rx_crc[vc] = crc
        self.link[slot] = last << 8 | vc << 23
        if cells == 0:
            head = slot
        else:
            head = _field(context, 0, 8)
            self._set_next(_field(context, 8, 8), slot)
        cells += 1
        context = _with_field(context, 0, 8, head)
        context = _with_field(context, 8, 8, slot)
        context = _with_field(context, 16, 8, cells)
        context = _with_field(context, 29, 3, self.tick)
        self.rx_ctx[vc] = context
        self._count("RX_CELLS")
        if not last:
            return

        # trailer checks
        length = int.from_bytes(payload[42:44], "big")
        if length == 0:
            self._count("RX_ABORT")
            self._close_rx_chain(vc, free=True)
        elif crc != CRC_RESIDUE:
            self._count("RX_CRC_ERR")
            self._close_rx_chain(vc, free=True)
        elif not CELL_PAYLOAD * (cells - 1) < length + TRAILER_BYTES <= CELL_PAYLOAD * cells:
            self._count("RX_LEN_ERR")
            self._close_rx_chain(vc, free=True)
        else:
            first_word = self.link[head]
            first_word = _with_field(first_word, 8, 1, 1 if head == slot else 0)
            first_word = _with_field(first_word, 9, 14, length)
            self.link[head] = first_word
            self._relink(queue, head, slot)
            self._close_rx_chain(vc, free=False)
            self._count("RX_FRAMES")

    # segmenter

    def _cell_ready(self):
        packet = self.packet
        if packet is None or packet.dropped:
            return False
        return packet.trailer_pending or packet.ended or len(packet.staged) == CELL_PAYLOAD

    def _take_word(self, word):
        data, first, last, last_bytes, vc, uu = word
        if first:
            if self.packet is not None and not self.packet.dropped:
                self._drop_packet("TX_DROP_ORPHAN")
            self.discarding = False
            self.packet = _Packet(vc=vc)
        elif self.discarding:
            return
        elif self.packet is None:
            self._count("TX_DROP_ORPHAN")
            return

        packet = self.packet
        if not packet.dropped:
            size = (last_bytes or 4) if last else 4
            packet.staged += data.to_bytes(4, "big")[:size]
            packet.length += size
        if last:
            packet.uu = uu
            if packet.dropped:
                self.packet = None
            else:
                packet.ended = True

    def _drop_packet(self, reason):
        packet = self.packet
        self._count(reason)
        self._free_chain(packet.head, packet.tail, packet.cells, phy=packet.vc >> 6)
        packet.cells = 0
        packet.staged = bytearray()
        packet.dropped = True
        if packet.ended:
            self.packet = None

    def _segment(self):
        while not self._cell_ready() and self.packet_fifo:
            self._take_word(self.packet_fifo.popleft())
        if not self._cell_ready():
            return
        packet = self.packet
        phy = packet.vc >> 6

        # cell contents
        final = packet.trailer_pending or (packet.ended and len(packet.staged) <= CELL_PAYLOAD - TRAILER_BYTES)
        if packet.trailer_pending:
            body = bytes(CELL_PAYLOAD - TRAILER_BYTES)
        elif final:
            body = bytes(packet.staged).ljust(CELL_PAYLOAD - TRAILER_BYTES, b"\0")
        else:
            body = bytes(packet.staged).ljust(CELL_PAYLOAD, b"\0")
        if final:
            body += bytes([packet.uu, 0]) + packet.length.to_bytes(2, "big")
            crc = crc32_update(packet.crc, body) ^ 0xFFFFFFFF
            body += crc.to_bytes(4, "big")

        # drop checks
        context = self.tx_ctx[packet.vc]
        queued = _field(context, 16, 9)
        refused = (
            self.tx_used + 1 > self.tx_quota
            or self.phy_used[phy] + 1 > self.phy_limit[phy]
            or self.free_count == 0
        )
        if not _field(context, 31, 1):
            self._drop_packet("TX_DROP_OFF")
            return
        if packet.cells == MAX_CELLS:
            self._drop_packet("TX_DROP_LONG")
            return
        if refused:
            self._drop_packet("TX_DROP_BUF")
            return

        # write the cell
        slot = self._pop_slot()
        self.tx_used += 1
        self.phy_used[phy] += 1
        self.payload[slot] = body
        self.link[slot] = (1 << 8 if final else 0) | packet.vc << 23
        if packet.cells == 0:
            packet.head = slot
        else:
            self._set_next(packet.tail, slot)
        packet.tail = slot
        packet.cells += 1
        packet.staged = bytearray()
        if not final:
            packet.crc = crc32_update(packet.crc, body)
            packet.trailer_pending = packet.ended
            return

        # join the transmit chain
        if queued == 0:
            context = _with_field(context, 0, 8, packet.head)
        else:
            self._set_next(_field(context, 8, 8), packet.head)
        context = _with_field(context, 8, 8, packet.tail)
        context = _with_field(context, 16, 9, queued + 1)
        self.tx_ctx[packet.vc] = context
        self._count("TX_PACKETS")
        self.packet = None

    # cell scheduler and utopia transmit

    def _send_utopia(self):
        # a cell pushed in one cell time is sent in the next, and its PHY counts as busy until the end of
        # that cell time, because sending 27 words and polling the PHY again takes longer than one cell time
        if not self.tx_fifo:
            return
        cell = self.tx_fifo[0]
        if not self.phy_room[cell.phy]:
            return
        self.tx_fifo.popleft()
        self.cells_out.append(cell)
        self.phy_done.append(cell.phy)

    def _schedule(self):
        entry = self.calendar[self.cell_time % CALENDAR_SLOTS]
        if not self.control & CONTROL_TX_ENABLE or not entry & 0x100:
            return
        vc = entry & 0xFF
        phy = vc >> 6
        context = self.tx_ctx[vc]
        queued = _field(context, 16, 9)
        if not _field(context, 31, 1) or queued == 0:
            return
        if not self.phy_room[phy] or self.phy_busy[phy]:
            return
        if len(self.tx_fifo) >= self.fifo_depth // CELL_WORDS:
            return

        # build and push the cell
        slot = _field(context, 0, 8)
        link = self.link[slot]
        last = _field(link, 8, 1)
        vci = (self.vci_base[phy] + (vc & 0x3F)) & 0xFFFF
        words = cell_words(self.vpi[phy], vci, last, self.payload[slot])
        self.tx_fifo.append(TxCell(phy, words))
        self.phy_busy[phy] = True
        self._count("TX_CELLS")

        # advance the chain and free the slot
        if last:
            queued -= 1
        if queued == 0:
            context = context & 0xFF000000
        else:
            context = _with_field(context, 0, 8, link & 0xFF)
            context = _with_field(context, 16, 9, queued)
        self.tx_ctx[vc] = context
        self._free_chain(slot, slot, 1, phy=phy)

    # frame reader

    def _read_frame(self):
        if not self.pkt_out_ready:
            return
        if self.reading is None:
            for offset in range(QUEUES):
                queue = (self.next_queue + offset) % QUEUES
                if self.queue_count[queue]:
                    head = self.queue_head[queue]
                    link = self.link[head]
                    self.reading = _Reading(queue, head, head, _field(link, 23, 8), _field(link, 9, 14))
                    break
            else:
                return

        reading = self.reading
        slot = reading.slot
        link = self.link[slot]
        payload = self.payload[slot]
        reading.cells += 1
        reading.data += payload
        if not _field(link, 8, 1):
            reading.slot = link & 0xFF
            return

        # last cell: deliver, pop and free the frame
        self.reading = None
        frame = Frame(reading.vc, reading.queue, payload[40], bytes(reading.data[:reading.length]))
        self.frames_out.append(frame)
        self._pop_queue(reading.queue, slot)
        self._free_chain(reading.head, slot, reading.cells)
        self._count("FR_FRAMES")
        self.next_queue = (reading.queue + 1) % QUEUES

    # timeout scanner

    def _scan(self):
        limit = self.timeout & 7
        vc = self.cell_time % VCS
        context = self.rx_ctx[vc]
        if not limit or not _field(context, 16, 8):
            return
        age = (self.tick - _field(context, 29, 3)) & 7
        if age > limit:
            self._close_rx_chain(vc, free=True)
            self._count("RX_TIMEOUT")
