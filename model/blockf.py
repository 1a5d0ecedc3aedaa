# ---------------------------------------------------------------------------
# blockf.py   Cycle model of the block former
# ---------------------------------------------------------------------------
from dataclasses import dataclass, field

HOLD = 1145
BLOCK = 256
STEP = 192
OVERLAP = 64
WINDOW_START = 32
WINDOW_SPLIT = STEP - WINDOW_START
IDLE_LIMIT = 384
PAD_BLOCKS = 3
BUFFER = 1024
QUEUE_DEPTH = 4
PREAMBLE = 256
PKT_MODULUS = 16

# cycles from the read decision to fft_first: address register, three SRAM
# wrapper cycles and the output register
READ_LEAD = 5


@dataclass
class Block:
    index: int
    base: int
    kind: str
    real_count: int = 0
    sop_hit: int = 0
    sop_pos: int = 0
    switch: int = 0
    sw_pkt: int = 0
    complete_cycle: int = -1
    read_cycle: int = -1
    samples: list = field(default_factory=list)

    @property
    def desc(self):
        return (self.real_count | (self.sop_hit << 8) | (self.sop_pos << 9)
                | (self.switch << 17) | (self.sw_pkt << 18))


@dataclass
class Result:
    blocks: list = field(default_factory=list)
    est: list = field(default_factory=list)
    fft: list = field(default_factory=list)
    overflow_cycles: list = field(default_factory=list)
    max_occupancy: int = 0
    max_pending: int = 0
    sops: list = field(default_factory=list)
    preambles: list = field(default_factory=list)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class Accumulator:
    """Descriptor fields gathered for one window."""

    def __init__(self):
        self.real_count = 0
        self.sop_hit = 0
        self.sop_pos = 0
        self.switch = 0
        self.sw_pkt = 0

    def copy_into(self, block):
        block.real_count = self.real_count
        block.sop_hit = self.sop_hit
        block.sop_pos = self.sop_pos
        block.switch = self.switch
        block.sw_pkt = self.sw_pkt


def run(stream, enable=1, hold=HOLD, tail=None):
    """Input stream of (valid, sop, i, q) per cycle at the unit's ports.

    Returns every block with its descriptor, completion cycle and the cycle
    of its fft_first, the estimator copy, the FFT output stream and the
    cycles of evt_overflow pulses.  Cycle numbers count from the first
    stream entry, which is presented in cycle 0.
    """
    n_in = len(stream)
    if tail is None:
        tail = 2 * hold + 8 * IDLE_LIMIT + 4 * BLOCK
    res = Result()

    memory = [None] * BUFFER
    base = 0
    fill = 0
    cur = Accumulator()
    nxt = Accumulator()
    preamble = 0
    since = PREAMBLE
    idle = 0
    armed = 0
    pad_active = 0
    pad_open = 0
    pad_left = 0
    pad_phase = 0
    held_base = OVERLAP
    queue = []
    block_count = 0

    rd_active = 0
    rd_pos = 0
    rd_addr = 0
    read_rc = 0
    prev_rc = 0
    read_block = None
    pending_out = {}
    overflow_next = set()

    reg = (0, 0, 0, 0)
    for u in range(n_in + tail + 1):
        # the input register holds the sample presented in the previous cycle
        v, sop, si, sq = reg
        if u < n_in:
            e = enable[u] if isinstance(enable, (list, tuple)) else enable
            valid_in, sop_in, i_in, q_in = stream[u]
            g = int(bool(valid_in) and bool(e))
            reg = (g, int(bool(sop_in)) & g, i_in & 0xFFF, q_in & 0xFFF)
        else:
            reg = (0, 0, reg[2], reg[3])
        res.est.append((v, sop, to_signed(si, 12), to_signed(sq, 12)))

        overflow = False
        real = v

        # read sequencer, address side
        if rd_active:
            p = rd_pos
            if p < OVERLAP:
                zero = (STEP - OVERLAP + p) >= prev_rc
            else:
                zero = (p - OVERLAP) >= read_rc
            word = memory[rd_addr]
            if zero or word is None:
                x16 = (0, 0)
            else:
                x16 = (to_signed(word[0], 12) * 8, to_signed(word[1], 12) * 8)
            read_block.samples.append(x16)
            pending_out[u + 4] = (int(p == 0), x16[0], x16[1],
                                  read_block.desc if p == 0 else None)
        release = rd_active and rd_pos < STEP

        start_read = bool(queue) and (u - queue[0].complete_cycle >= hold - READ_LEAD) \
            and (not rd_active or rd_pos == BLOCK - 1)

        # write side
        pad_tick = pad_active and not real and pad_phase
        start_pad = (not pad_active) and armed and idle == IDLE_LIMIT and not real
        int_open = real and pad_active and pad_open
        int_whole = real and pad_active and not pad_open
        completed = None
        # a block completing into a full queue is dropped, and the next block
        # takes its slots: the base moves on only for a queued block
        q_full = len(queue) >= QUEUE_DEPTH
        step = 0 if q_full else STEP

        if real:
            if int_open:
                wpos = step
            elif int_whole:
                wpos = 0
            else:
                wpos = fill
            if held_base + wpos >= BUFFER:
                overflow = True
            else:
                memory[(base + wpos) % BUFFER] = (si, sq)
            # the 256th real sample numbers the preamble, and the next
            # position written after it, real or pad, is its switch position
            pre_end = (not sop) and since == PREAMBLE - 2
            sw_event = (not sop) and since == PREAMBLE - 1

            if int_open:
                completed = (base, cur, 'open')
                cur = nxt
                cur.real_count = 0
                nxt = Accumulator()
                base = (base + step) % BUFFER
                fill = 0
            elif int_whole:
                fill = 0
            j = fill
            cur.real_count += 1
            target = cur if j < WINDOW_SPLIT else nxt
            wpos_window = j + WINDOW_START if j < WINDOW_SPLIT else j - WINDOW_SPLIT
            if sop:
                target.sop_hit = 1
                target.sop_pos = wpos_window
            if sw_event:
                target.switch = 1
                target.sw_pkt = preamble
            fill += 1
            if fill == STEP:
                completed = (base, cur, 'real')
                cur = nxt
                cur.real_count = 0
                nxt = Accumulator()
                base = (base + step) % BUFFER
                fill = 0

            if pre_end:
                preamble = (preamble + 1) % PKT_MODULUS
                res.preambles.append((u, preamble))
            if sop:
                since = 0
                res.sops.append(u)
            elif since < PREAMBLE:
                since += 1
        elif pad_tick:
            if since == PREAMBLE - 1:
                target = cur if fill < WINDOW_SPLIT else nxt
                target.switch = 1
                target.sw_pkt = preamble
                since = PREAMBLE
            fill += 1
            if fill == STEP:
                completed = (base, cur, 'open' if pad_open else 'pad')
                cur = nxt
                cur.real_count = 0
                nxt = Accumulator()
                base = (base + step) % BUFFER
                fill = 0

        # padding state
        if start_pad:
            pad_active = 1
            pad_phase = 1
            pad_open = int(fill != 0)
            pad_left = PAD_BLOCKS
            armed = 0
        elif real:
            pad_active = 0
            pad_open = 0
            armed = 1
        elif pad_active:
            pad_phase ^= 1
            if completed is not None:
                if pad_open:
                    pad_open = 0
                else:
                    pad_left -= 1
                    if pad_left == 0:
                        pad_active = 0
        if real:
            idle = 0
        elif idle < IDLE_LIMIT:
            idle += 1

        # completed blocks queue
        if completed is not None:
            cbase, acc, kind = completed
            if len(queue) >= QUEUE_DEPTH:
                overflow = True

                # a dropped switch moves on, unless the next block has its own
                if acc.switch and not cur.switch:
                    cur.switch = 1
                    cur.sw_pkt = acc.sw_pkt
            else:
                held_base += STEP
                block = Block(block_count, cbase, kind, complete_cycle=u)
                acc.copy_into(block)
                block_count += 1
                queue.append(block)
                res.blocks.append(block)
        if release:
            held_base -= 1

        # read sequencer, state update
        if rd_active:
            rd_addr = (rd_addr + 1) % BUFFER
            if rd_pos == BLOCK - 1:
                rd_active = 0
            rd_pos += 1
        if start_read:
            head = queue.pop(0)
            head.read_cycle = u + READ_LEAD
            read_block = head
            rd_active = 1
            rd_pos = 0
            rd_addr = (head.base - OVERLAP) % BUFFER
            prev_rc = read_rc
            read_rc = head.real_count

        res.max_occupancy = max(res.max_occupancy, held_base + fill)
        res.max_pending = max(res.max_pending, len(queue))
        if overflow:
            overflow_next.add(u + 1)

    for c in sorted(pending_out):
        first, i16, q16, desc = pending_out[c]
        res.fft.append((c, first, i16, q16, desc))
    res.overflow_cycles = sorted(overflow_next)
    return res


def blocks(stream, enable=1, hold=HOLD):
    """Blocks with descriptors and read cycles, for the whole-block model."""
    return run(stream, enable, hold).blocks
