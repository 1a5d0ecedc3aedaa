# ---------------------------------------------------------------------------
# fifo.py   Output FIFO: window, 10-bit words, tags, start rule
# ---------------------------------------------------------------------------
BLOCK = 256
STEP = 192
WINDOW_START = 32
WINDOW_SPLIT = STEP - WINDOW_START
DEPTH = 256
PREFETCH = 5
READ_LATENCY = 3
DESC_DEPTH = 2


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_10(y16):
    """y10 = sat10((y16 + 1) >>> 1)."""
    y = (to_signed(y16, 16) + 1) >> 1
    return max(-512, min(511, y))


def tag_word(y_i, y_q, window, fdesc, prev_rc):
    """FIFO word for window position 0..191 of a block."""
    real_count = fdesc & 0xFF
    sop_hit = (fdesc >> 8) & 1
    sop_pos = (fdesc >> 9) & 0xFF
    tap_load = (fdesc >> 17) & 1
    tap_page = (fdesc >> 18) & 1
    if window < WINDOW_START:
        pad = (WINDOW_SPLIT + window) >= prev_rc
    else:
        pad = (window - WINDOW_START) >= real_count
    word = (to_10(y_q) & 0x3FF) | ((to_10(y_i) & 0x3FF) << 10)
    word |= int(bool(sop_hit) and window == sop_pos) << 20
    word |= int(pad) << 21
    if window == 0:
        word |= (tap_load << 22) | (tap_page << 23)
    return word


def block_words(samples, fdesc, prev_rc):
    """The 192 words of one block from its 256 IFFT outputs (i, q)."""
    return [tag_word(samples[WINDOW_START + w][0], samples[WINDOW_START + w][1],
                     w, fdesc, prev_rc) for w in range(STEP)]


def stream_words(blocks):
    """Words of consecutive blocks given as (samples, fdesc)."""
    words = []
    prev_rc = 0
    for samples, fdesc in blocks:
        words += block_words(samples, fdesc, prev_rc)
        prev_rc = fdesc & 0xFF
    return words


class Fifo:
    """Cycle model of fde_fifo: call step() once per cycle."""

    def __init__(self):
        self.desc_queue = []
        self.cur = 0
        self.prev_rc = 0
        self.pos = 0
        self.stage = None
        self.memory = [0] * DEPTH
        self.wptr = 0
        self.rptr = 0
        self.count = 0
        self.issued = [0] * READ_LATENCY
        self.issued_words = [None] * READ_LATENCY
        self.buffer = []
        self.running = 0
        self.evt = 0
        self.peak = 0
        self.peak_sram = 0

    def outputs(self):
        return {"out_valid": int(bool(self.buffer)),
                "out_word": self.buffer[0] if self.buffer else None,
                "evt_overflow": self.evt}

    def step(self, inp, pop):
        """inp: in_valid, in_first, in_i, in_q, fdesc_valid, fdesc for this cycle.
        pop: out_pop for this cycle.  Returns the word popped or None."""
        popped = self.buffer[0] if (pop and self.buffer) else None

        # stage register: word write
        write = None
        block_done = False
        overflow = False
        if self.stage is not None:
            pos, y_i, y_q = self.stage
            if WINDOW_START <= pos < WINDOW_START + STEP:
                write = tag_word(y_i, y_q, pos - WINDOW_START, self.cur, self.prev_rc)
                block_done = pos == WINDOW_START + STEP - 1
                if self.count == DEPTH:
                    overflow = True
                    write = None

        # read issue
        inflight = sum(self.issued)
        issue = self.running and self.count > 0 and \
            len(self.buffer) + inflight < PREFETCH
        arriving = self.issued_words[-1] if self.issued[-1] else None
        issue_word = self.memory[self.rptr] if issue else None

        empty = self.count == 0 and inflight == 0 and not self.buffer

        # input side
        stage = None
        if inp.get("in_valid"):
            if inp.get("in_first"):
                self.pos = 0
                self.prev_rc = self.cur & 0xFF
                self.cur = self.desc_queue.pop(0) if self.desc_queue else 0
            else:
                self.pos = (self.pos + 1) % BLOCK
            stage = (self.pos, inp["in_i"], inp["in_q"])
        if inp.get("fdesc_valid") and len(self.desc_queue) < DESC_DEPTH:
            self.desc_queue.append(inp["fdesc"])
        self.stage = stage

        # state update
        if popped is not None:
            self.buffer.pop(0)
        if arriving is not None:
            self.buffer.append(arriving)
        self.issued = [int(issue)] + self.issued[:-1]
        self.issued_words = [issue_word] + self.issued_words[:-1]
        if issue:
            self.rptr = (self.rptr + 1) % DEPTH
        if write is not None:
            self.memory[self.wptr] = write
            self.wptr = (self.wptr + 1) % DEPTH
        self.count += int(write is not None) - int(issue)
        if block_done:
            self.running = 1
        elif self.running and empty:
            self.running = 0
        self.evt = int(overflow)
        total = self.count + sum(self.issued) + len(self.buffer)
        self.peak = max(self.peak, total)
        self.peak_sram = max(self.peak_sram, self.count)
        return popped
