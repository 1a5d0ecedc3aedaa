# ---------------------------------------------------------------------------
# wapply.py   Weight multiplier and page table, bit exact
# ---------------------------------------------------------------------------
BLOCK = 256
WEIGHT_ONE = 4096
WEIGHT_SHIFT = 12
ROUND = 1 << (WEIGHT_SHIFT - 1)
UNIT_WORD = WEIGHT_ONE << 16
DESC_DEPTH = 2
LATENCY = 6


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits=16):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def bit_reverse(k, bits=8):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (k & 1)
        k >>= 1
    return result


def unpack(word):
    return to_signed(word >> 16, 16), to_signed(word, 16)


def multiply(x_i, x_q, w_i, w_q):
    """Y = X * W >> 12, rounded half up, saturated to 16 bits."""
    y_i = (x_i * w_i - x_q * w_q + ROUND) >> WEIGHT_SHIFT
    y_q = (x_i * w_q + x_q * w_i + ROUND) >> WEIGHT_SHIFT
    return saturate(y_i), saturate(y_q)


def apply_block(bins, weights=None):
    """Bins in bit-reversed order times the natural-order weight words."""
    out = []
    for position, (x_i, x_q) in enumerate(bins):
        word = UNIT_WORD if weights is None else weights[bit_reverse(position)]
        out.append(multiply(x_i, x_q, *unpack(word)))
    return out


def fdesc_word(desc, tap_load, tap_page):
    return (desc & 0x1FFFF) | (tap_load << 17) | (tap_page << 18)


class PageTable:
    """Page valid flags, packet numbers, taps and the page in use."""

    def __init__(self, np_taps=1):
        self.np_taps = np_taps
        self.valid = [0, 0]
        self.pkt = [0, 0]
        self.tap0 = [0, 0]
        self.tap1 = [0, 0]
        self.in_use = 0
        self.in_use_valid = 0
        self.claimed = 0

    def free(self):
        return [int(not (self.in_use_valid and self.in_use == j) and not self.valid[j])
                for j in range(2)]

    def waiting(self):
        """Valid pages other than the valid page in use."""
        return [int(self.valid[j] and not (self.in_use_valid and self.in_use == j))
                for j in range(2)]

    def switch(self, desc):
        """Decision at a block's first bin: (tap_load, page, stale pages)."""
        sw = (desc >> 17) & 1
        sw_pkt = (desc >> 18) & 0xF
        waiting = self.waiting()
        behind = [(sw_pkt - self.pkt[j]) % 16 for j in range(2)]
        match = [waiting[j] and behind[j] == 0 for j in range(2)]

        # A waiting page up to seven preambles behind has lost its own
        # switch block, so it is freed for the next claim.
        stale = [j for j in range(2) if sw and waiting[j] and 1 <= behind[j] <= 7]
        if sw and match[1]:
            return 1, 1, stale
        if sw and match[0]:
            return 1, 0, stale
        return 0, self.in_use, stale

    def step(self, pop_desc, claim, claim_page, done, pkt, tap0, tap1):
        """One cycle of page updates; returns (tap_load, page used, unity)."""
        result = None
        clear = []
        done_page = self.claimed
        if pop_desc is not None:
            load, sel, clear = self.switch(pop_desc)
            if load:
                if self.in_use_valid:
                    clear.append(self.in_use)
                new_use = sel
                new_valid = 1
            else:
                new_use = self.in_use
                new_valid = self.in_use_valid
            result = (load, new_use, new_valid)
            self.in_use = new_use
            self.in_use_valid = new_valid
        for page in clear:
            self.valid[page] = 0
        if claim:
            self.valid[claim_page] = 0
            self.claimed = claim_page
        if done:
            page = done_page
            self.valid[page] = 1
            self.pkt[page] = pkt & 0xF
            self.tap0[page] = tap0
            self.tap1[page] = tap1 if self.np_taps == 2 else 0
        return result


class Wapply:
    """Cycle model of fde_wapply: call step() once per cycle."""

    def __init__(self, np_taps=1):
        self.pages = PageTable(np_taps)
        self.memory = [None] * 512
        self.queue = []
        self.position = 0
        self.block_page = 0
        self.block_unity = 1
        self.fdesc = 0
        self.pipe = {}
        self.cycle = 0
        self.evt_switch = 0

    def step(self, inp):
        """inp: dict with the unit's inputs for this cycle; returns outputs."""
        c = self.cycle
        pages = self.pages
        out = {
            "page_free": pages.free(),
            "page_valid": list(pages.valid),
            "in_use": pages.in_use,
            "in_use_valid": pages.in_use_valid,
            "tap0": list(pages.tap0),
            "tap1": list(pages.tap1),
            "evt_switch": self.evt_switch,
        }
        if c in self.pipe:
            first, y_i, y_q = self.pipe.pop(c)
            out.update(out_valid=1, out_first=first, out_i=y_i, out_q=y_q,
                       fdesc_valid=first, fdesc=self.fdesc if first else None)
        else:
            out.update(out_valid=0, out_first=0, fdesc_valid=0)

        # bin side
        pop_desc = None
        if inp.get("in_valid"):
            if inp.get("in_first"):
                pop_desc = self.queue.pop(0) if self.queue else 0
                self.position = 0
            else:
                self.position = (self.position + 1) % BLOCK
        decision = pages.step(pop_desc, inp.get("est_claim", 0),
                              inp.get("est_claim_page", 0), inp.get("est_done", 0),
                              inp.get("est_pkt", 0), inp.get("est_tap0", 0),
                              inp.get("est_tap1", 0))
        self.evt_switch = 0
        if decision is not None:
            load, page, page_valid = decision
            self.block_page = page
            self.block_unity = int(not (page_valid and inp.get("cfg_eq_enable", 1)))
            self.fdesc = fdesc_word(pop_desc, load, page)
            self.evt_switch = load
        if inp.get("in_valid"):
            if self.block_unity:
                word = UNIT_WORD
            else:
                word = self.memory[(self.block_page << 8) | bit_reverse(self.position)]
            w_i, w_q = unpack(word)
            x_i = to_signed(inp["in_i"], 16)
            x_q = to_signed(inp["in_q"], 16)
            y = multiply(x_i, x_q, w_i, w_q)
            self.pipe[c + LATENCY] = (int(bool(inp.get("in_first"))), y[0], y[1])

        # desc queue and weight writes take effect at the end of the cycle
        if inp.get("desc_valid"):
            if len(self.queue) < DESC_DEPTH:
                self.queue.append(inp["desc"])
        if inp.get("w_wr_en"):
            self.memory[inp["w_wr_addr"] & 0x1FF] = inp["w_wr_data"] & 0xFFFFFFFF
        self.cycle += 1
        return out
