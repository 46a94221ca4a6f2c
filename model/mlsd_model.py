#!/usr/bin/env python3
import argparse
import re
import sys
from collections import deque
from pathlib import Path

import numpy as np

# FRAME AND SCHEDULE
FRAME_BEATS = 640
SLOT_BEATS = 8
CHANNELS = 79
CONTROL_SLOT = 79
SLOT_CYCLES = 24
FRAME_CYCLES = 1920
RING_DWORDS = 19
BLOCK_SYMBOLS = 16
BLOCK_WORDS = 18              # symbols 16k-1 to 16k+16
DEFAULT_INDEX_START = 0xFFFC  # index of the input frame of the first lock after a core reset
NO_BEAT = 0xFFFFF             # stimulus cycle of a block whose last beat was never accepted

# TRELLIS
STATES = 8
DEPTH = 16
CORDIC_ANGLES = (512, 302, 160, 81, 41, 20, 10, 5)
DELTA = np.array([
    [0, 0, 0, 0, 0, 0, 0, 0],
    [0, 1011, 1004, 1008, 0, 16, 20, 13],
    [0, 1000, 984, 990, 0, 34, 40, 24],
    [0, 990, 966, 968, 0, 56, 58, 34],
], dtype=np.int64)
DQPSK_SYMBOL = np.array([0, 0, 0, 1, 0, 3, 0, 2], dtype=np.int64)   # even dd is never a branch
EDPSK_SYMBOL = np.array([0, 1, 3, 2, 6, 7, 5, 4], dtype=np.int64)

RESET_PARAMETERS = {"hphase": 164, "isi": 0, "rate": 0, "kp": 2, "ki": 6, "kt": 4, "hlen": 126}

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "mlsd_pkg.sv"
DEFAULT_TRACKERS = 8
DEFAULT_ENGINE_OFFSET = 36
DEFAULT_JOB_SPACING = 48

# CONSTANT TABLES
STATE = np.arange(STATES)
DD = (STATE[:, None] - STATE[None, :]) % 8                        # [i, p]
GFSK_ALLOWED = (STATE[:, None] >> 1) == (STATE[None, :] & 3)
DQPSK_ALLOWED = (DD % 2) == 1
EDPSK_ALLOWED = np.ones((STATES, STATES), dtype=bool)
STATE_SIGN = 2 * ((STATE[:, None] >> np.arange(3)[None, :]) & 1) - 1     # [i, n] = 2*i[n] - 1
SIGN_SUM = {L: STATE_SIGN[:, :L].sum(axis=1) for L in (1, 2, 3)}
BIT_INDEX = np.arange(STATES)


def rnd(value, shift):
    """Arithmetic right shift that rounds half up; no rounding for a zero shift."""
    half = np.where(shift > 0, 1 << np.maximum(shift - 1, 0), 0)
    return (value + half) >> shift


class SpecError(Exception):
    """The stimulus reaches a case that the specification leaves open."""


def package_constant(name, default):
    try:
        text = PACKAGE.read_text()
    except OSError:
        return default
    match = re.search(r"localparam\s+[^=;]*?\b%s\s*=\s*(?:\d+'h([0-9a-fA-F_]+)|(\d+))\s*;" % name, text)
    if not match:
        return default
    if match.group(1):
        return int(match.group(1).replace("_", ""), 16)
    return int(match.group(2))


def wrap10(x):
    return ((x + 512) & 1023) - 512


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# STIMULUS AND EXPECTED FILES

def read_hex(path):
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            try:
                value = int(line, 16)
            except ValueError:
                raise SystemExit("%s:%d: not a hex line: %r" % (path, number, line))
            if value >> 99 & 1:
                return values
            values.append(value)
    raise SystemExit("%s: no end-of-file line" % path)


def read_stimulus(path):
    beats = []
    for value in read_hex(path):
        beats.append((value >> 96 & 1, value >> 95 & 1, value >> 88 & 0x7F,
                      value >> 64 & 0xFFFFFF, value & ((1 << 64) - 1)))
    return beats


def stimulus_line(valid, last, dest, user, data):
    value = valid << 96 | last << 95 | dest << 88 | user << 64 | data
    return "%025x" % value


def block_line(block):
    value = (block.drop << 98 | block.flag << 97 | block.count << 91 | block.channel << 84
             | block.index << 68 | block.bits << 20 | block.cycle)
    return "%025x" % value


def end_line():
    return "%025x" % (1 << 99)


def parse_block_line(value):
    return (value >> 98 & 1, value >> 97 & 1, value >> 91 & 0x3F, value >> 84 & 0x7F,
            value >> 68 & 0xFFFF, value >> 20 & ((1 << 48) - 1), value & 0xFFFFF)


# INPUT SIDE

class InputFrame:
    def __init__(self, number, start, relock):
        self.number = number          # place on the frame grid since the first lock
        self.start = start            # stimulus cycle of the frame start
        self.relock = relock          # the frame start was a lock, not an on-time start
        self.cycles = {}              # beat -> stimulus cycle of acceptance
        self.data = {}
        self.markers = {}             # slot -> (offset, timing, frequency)
        self.configs = []             # (channel, word) in beat order

    def complete(self, slot):
        return all(SLOT_BEATS * slot + j in self.cycles for j in range(SLOT_BEATS))

    def accept(self, beat, cycle, user, data):
        slot, j = divmod(beat, SLOT_BEATS)
        self.cycles[beat] = cycle
        self.data[beat] = data
        if slot < CONTROL_SLOT and user >> 1 & 1:
            offset = (4 * j + (user >> 2 & 3)) >> 1
            self.markers[slot] = (offset, user >> 4 & 0xFF, signed(user >> 12, 12))
        if slot == CONTROL_SLOT and data >> 63 & 1 and (data >> 56 & 0x7F) < CHANNELS:
            self.configs.append((data >> 56 & 0x7F, data & ((1 << 33) - 1)))


def input_side(beats):
    """Frames by their index on the grid of frame starts that the last lock set."""
    frames = {}
    current = None
    origin = None                     # (stimulus cycle, number) of the last lock
    locked = False
    expect = 0
    for cycle, (valid, last, dest, user, data) in enumerate(beats):
        frame_start = valid and user & 1 and dest == 0
        good = (locked and valid and dest == expect // SLOT_BEATS
                and last == (expect % SLOT_BEATS == SLOT_BEATS - 1)
                and (user & 1) == (expect == 0))
        if good:
            if expect == 0:
                current = InputFrame(current.number + 1, cycle, False)
                frames[current.number] = current
        elif frame_start:
            if origin is None:
                number = 0
            else:
                passed, phase = divmod(cycle - origin[0], FRAME_BEATS)
                number = origin[1] + passed + (1 if phase else 0)
            origin = (cycle, number)
            locked = True
            expect = 0
            current = InputFrame(number, cycle, True)
            frames[number] = current
        else:
            locked = False
            continue
        current.accept(expect, cycle, user, data)
        expect = (expect + 1) % FRAME_BEATS
    return frames


# ENGINE FRAMES

class EngineFrame:
    def __init__(self, number, start, lag, hold, restarts, fresh):
        self.number = number          # input frame that the engine frame is aligned to
        self.start = start            # core cycle of engine-frame cycle 0 on the grid
        self.lag = lag                # core cycles by which slots 0 to 78 start late
        self.hold = hold              # the writer skipped input slot 0 of the aligned frame
        self.last_slot = CONTROL_SLOT
        self.restarts = restarts
        self.fresh = fresh


def engine_schedule(frames, offset, spacing=DEFAULT_JOB_SPACING):
    engine = []
    restarts = 0
    fresh_left = 0
    for frame in frames.values():
        now = 3 * frame.start
        previous = engine[-1] if engine else None
        lag = 0
        hold = False
        if not frame.relock:
            assert previous.start + FRAME_CYCLES == now + offset
        elif previous is None or previous.start + FRAME_CYCLES != now + offset:
            if previous is not None:
                expected = previous.start + FRAME_CYCLES
                if now >= expected:
                    raise SpecError("engine frame at core cycle %d has no input frame start "
                                    "(frame start at stimulus cycle %d is late)" % (expected, frame.start))
                begun = previous.start + previous.lag
                if now < begun:
                    previous.last_slot = -1
                else:
                    previous.last_slot = (now - begun) // SLOT_CYCLES
                    hold = previous.last_slot == 0

            # the next job of channel 0 waits until the last one has stored its context
            ran = [e for e in engine if e.last_slot >= 0]
            if ran:
                lag = max(0, ran[-1].start + ran[-1].lag + spacing - (now + offset))
            restarts += 1
            fresh_left = 2
        engine.append(EngineFrame(frame.number, now + offset, lag, hold, restarts, fresh_left > 0))
        fresh_left = max(fresh_left - 1, 0)
    return engine


# INTERPOLATION AND PHASE

def farrow(xm1, x0, x1, x2, M):
    v1 = x1 - xm1
    v2 = 2 * xm1 - 5 * x0 + 4 * x1 - x2
    v3 = -xm1 + 3 * x0 - 3 * x1 + x2
    t1 = (v3 * M) >> 6
    t2 = ((t1 + v2) * M) >> 6
    t3 = ((t2 + v1) * M) >> 6
    y = np.clip(t3 + 2 * x0, -512, 511)
    d1 = (3 * v3 * M) >> 6
    d2 = ((d1 + 2 * v2) * M) >> 6
    d = np.clip(d2 + v1, -1024, 1023)
    return y, d


def cordic(yi, yq):
    negative = yi < 0
    x = np.where(negative, -4 * yi, 4 * yi)
    y = np.where(negative, -4 * yq, 4 * yq)
    z = np.where(negative, 2048, 0)
    for i, angle in enumerate(CORDIC_ANGLES):
        up = y >= 0
        x, y = np.where(up, x + (y >> i), x - (y >> i)), np.where(up, y - (x >> i), y + (x >> i))
        z = np.where(up, z + angle, z - angle)
    return (((z % 4096) + 2) % 4096) >> 2


def best(values, allowed):
    """Index of the value that beats every other allowed value, along the last axis."""
    diff = (values[..., :, None] - values[..., None, :]) % 1024
    lower = BIT_INDEX[:, None] < BIT_INDEX[None, :]
    beats = (diff > 512) | (((diff == 0) | (diff == 512)) & lower)
    beats |= ~allowed[..., None, :]
    beats |= np.eye(STATES, dtype=bool)
    winners = beats.all(axis=-1) & allowed
    return winners.argmax(axis=-1), winners.sum(axis=-1) == 1


# CHANNEL CONTEXTS

class Contexts:
    def __init__(self, trackers):
        n = CHANNELS
        self.parameters = {name: np.full(n, value, dtype=np.int64)
                           for name, value in RESET_PARAMETERS.items()}
        self.tau = np.zeros(n, dtype=np.int64)
        self.theta = np.zeros((n, trackers), dtype=np.int64)
        self.omega = np.zeros((n, trackers), dtype=np.int64)
        self.pm = np.zeros((n, STATES), dtype=np.int64)
        self.survivor = np.zeros((n, STATES, DEPTH), dtype=np.int64)
        self.winner = np.zeros(n, dtype=np.int64)
        self.inpkt = np.zeros(n, dtype=bool)
        self.cnt = np.zeros(n, dtype=np.int64)
        self.g_last = np.zeros(n, dtype=np.int64)
        self.rate_last = np.zeros(n, dtype=np.int64)
        self.complete_prev = np.zeros(n, dtype=bool)
        self.complete_cur = np.zeros(n, dtype=bool)
        self.restarts = np.zeros(n, dtype=np.int64)
        self.followed = np.zeros((n, trackers - 1), dtype=np.int64)   # state of trackers 1 to T - 1

    def configure(self, channel, word):
        p = self.parameters
        p["hphase"][channel] = word & 0xFF
        p["isi"][channel] = word >> 8 & 3
        p["rate"][channel] = word >> 10 & 3
        p["kp"][channel] = word >> 12 & 7
        p["ki"][channel] = word >> 15 & 7
        p["kt"][channel] = word >> 18 & 7
        p["hlen"][channel] = word >> 21 & 0xFFF

    def merge_marker(self, channel, marker):
        offset, timing, frequency = marker
        self.theta[channel] = 0
        self.omega[channel] = frequency >> 2
        self.tau[channel] = timing << 4
        self.pm[channel] = 0
        self.inpkt[channel] = True
        self.cnt[channel] = -offset
        self.winner[channel] = 0
        self.followed[channel] = 0


class Block:
    def __init__(self, channel, index, count, flag, bits, cycle, symbols, kinds):
        self.channel = channel
        self.index = index
        self.count = count
        self.flag = flag
        self.drop = 0
        self.bits = bits
        self.cycle = cycle
        self.symbols = symbols        # decided symbol values, for error counts
        self.kinds = kinds            # 0 GFSK, 1 DQPSK, 2 8DPSK per decided symbol


def pack(symbols, g, rate):
    bits = 0
    count = 0
    kinds = []
    for m, value in enumerate(symbols):
        value = int(value)
        if m < g or rate not in (1, 2):
            order = (0,)
            kinds.append(0)
        elif rate == 1:
            order = (1, 0)
            kinds.append(1)
        else:
            order = (2, 1, 0)
            kinds.append(2)
        for position in order:
            bits |= (value >> position & 1) << count
            count += 1
    return bits, count, kinds


# MODEL

class Model:
    def __init__(self, trackers=None, engine_offset=None, memory=None, trace=None,
                 strict=True, out=sys.stdout, observer=None):
        self.trackers = trackers or package_constant("TRACKERS", DEFAULT_TRACKERS)
        if not 4 <= self.trackers <= 8:
            raise SystemExit("TRACKERS must be 4 to 8")
        self.offset = engine_offset if engine_offset is not None else \
            package_constant("ENGINE_OFFSET", DEFAULT_ENGINE_OFFSET)
        self.spacing = package_constant("JOB_SPACING", DEFAULT_JOB_SPACING)
        self.index_start = package_constant("INDEX_START", DEFAULT_INDEX_START)
        self.memory = np.zeros((CHANNELS, RING_DWORDS, 2), dtype=np.int64) if memory is None \
            else np.array(memory, dtype=np.int64)
        self.trace = trace
        self.observer = observer      # called after every step with the trellis of all lanes
        self.strict = strict
        self.undecided = 0
        self.out = out
        self.context = Contexts(self.trackers)

    # SAMPLE BUFFER

    def write_frame(self, frame):
        ring = frame.number % RING_DWORDS
        for beat, data in frame.data.items():
            slot, j = divmod(beat, SLOT_BEATS)
            if slot == CONTROL_SLOT:
                continue
            dword = (8 * ring + j) % RING_DWORDS
            self.memory[slot, dword, 0] = data & 0xFFFFFFFF
            self.memory[slot, dword, 1] = data >> 32

    def read_block(self, channels, block, complete):
        symbols = [16 * block - 1 + i for i in range(BLOCK_WORDS)]
        dwords = [(n >> 1) % RING_DWORDS for n in symbols]
        parity = [n & 1 for n in symbols]
        words = self.memory[np.array(channels)[:, None], dwords, parity]
        prev, cur, nxt = complete
        keep = np.concatenate([prev[:, None], np.repeat(cur[:, None], 16, axis=1), nxt[:, None]], axis=1)
        words = np.where(keep, words, 0)
        samples = np.stack([words & 0xFFFF, words >> 16], axis=2).reshape(len(channels), 2 * BLOCK_WORDS)
        xi = (samples & 0xFF).astype(np.int8).astype(np.int64)
        xq = (samples >> 8 & 0xFF).astype(np.int8).astype(np.int64)
        return xi, xq

    # SELECTION

    def select(self, values, allowed, what):
        index, unique = best(values, allowed)
        if not unique.all():
            if self.strict:
                raise SpecError("%s has no single best path metric: %s" % (what, values[~unique][0].tolist()))
            self.undecided += int((~unique).sum())
        return index

    # ONE BLOCK OF SEVERAL CHANNELS

    def run_block(self, channels, block, xi, xq):
        ctx = self.context
        ch = np.array(channels)
        lanes = len(channels)
        lane = np.arange(lanes)
        p = {name: value[ch] for name, value in ctx.parameters.items()}
        T = self.trackers
        traced = channels.index(self.trace) if self.trace in channels else None

        m = np.arange(BLOCK_SYMBOLS)
        dpsk = (ctx.inpkt[ch][:, None] & (ctx.cnt[ch][:, None] + m[None, :] >= p["hlen"][:, None])
                & ((p["rate"] == 1) | (p["rate"] == 2))[:, None])
        gfsk = ~dpsk
        g = gfsk.sum(axis=1)

        # interpolation, phase and timing
        tau = ctx.tau[ch].copy()
        dtau = np.zeros((lanes, BLOCK_SYMBOLS), dtype=np.int64)
        steps = []
        for step in range(BLOCK_SYMBOLS):
            if step >= 3:
                tau = np.clip(tau + dtau[:, step - 3], 0, 4095)
            d = tau >> 11
            M = tau >> 5 & 63
            q = 2 * step + 2 + d
            yi, di = farrow(xi[lane, q - 1], xi[lane, q], xi[lane, q + 1], xi[lane, q + 2], M)
            yq, dq = farrow(xq[lane, q - 1], xq[lane, q], xq[lane, q + 1], xq[lane, q + 2], M)
            phi = cordic(yi, yq)
            e = yi * di + yq * dq
            dtau[:, step] = np.clip(rnd(e, 8 + p["kt"]), -64, 63)
            steps.append((tau.copy(), d, M, yi, yq, di, dq, phi, e))
        for step in range(BLOCK_SYMBOLS - 3, BLOCK_SYMBOLS):
            tau = np.clip(tau + dtau[:, step], 0, 4095)
        tau_end = tau

        # trellis
        pm = ctx.pm[ch].copy()
        survivor = ctx.survivor[ch].copy()
        winner = ctx.winner[ch].copy()
        anc1 = np.zeros((lanes, STATES), dtype=np.int64)
        anc2 = np.zeros((lanes, STATES), dtype=np.int64)
        theta_history = [ctx.theta[ch].copy()]          # entry u + 1 holds the trackers of step u
        map_history = [self.tracker_map_at_start(ctx.winner[ch], ctx.followed[ch])]
        omega_history = [ctx.omega[ch].copy()]
        delta = DELTA[p["isi"]]                          # [lane, dd]
        dpsk_allowed = np.where((p["rate"] == 1)[:, None, None], DQPSK_ALLOWED, EDPSK_ALLOWED)
        dpsk_symbol = np.where((p["rate"] == 1)[:, None], DQPSK_SYMBOL, EDPSK_SYMBOL)
        decisions = np.zeros((lanes, BLOCK_SYMBOLS), dtype=np.int64)

        for step in range(BLOCK_SYMBOLS):
            tau_m, d, M, yi, yq, di, dq, phi, e = steps[step]
            L = min(step + 1, 3)
            is_gfsk = gfsk[:, step]

            # branch metrics from the trackers of step t - L
            theta = theta_history[step + 1 - L]
            omega = omega_history[step + 1 - L]
            psi = (theta + L * omega) % 1024
            alpha = (p["hphase"][:, None] * SIGN_SUM[L][None, :]) % 1024
            phase_gfsk = np.broadcast_to(alpha[:, :, None], (lanes, STATES, STATES))
            phase_dpsk = (128 * STATE[None, :, None] + delta[:, None, :]) % 1024
            c = np.where(is_gfsk[:, None, None], phase_gfsk, phase_dpsk)
            err = wrap10(phi[:, None, None, None] - psi[:, :, None, None] - c[:, None, :, :])
            bm = np.where(err >= 0, err, -1 - err) >> 4                  # [lane, j, i, dd]

            # add-compare-select
            if L == 1:
                select = np.broadcast_to(STATE, (lanes, STATES))
            elif L == 2:
                select = anc1
            else:
                select = anc2
            tracker = np.take_along_axis(map_history[step + 1 - L], select, axis=1)   # [lane, p]
            cand = (pm[:, None, :] + bm[lane[:, None, None], tracker[:, None, :],
                                        STATE[None, :, None], DD[None, :, :]]) % 1024
            allowed = np.where(is_gfsk[:, None, None], GFSK_ALLOWED, dpsk_allowed)
            dec = self.select(cand, allowed, "state at step %d" % step)
            pm_before = pm
            pm = np.take_along_axis(cand, dec[:, :, None], axis=2)[:, :, 0]
            anc1, anc2 = dec, np.take_along_axis(anc1, dec, axis=1)

            # decision from the registers and winner after step t - 1
            decisions[:, step] = survivor[lane, winner, DEPTH - 1]
            # on DQPSK steps only the half of the trellis that follows the last winner
            dqpsk_step = ~is_gfsk & (p["rate"] == 1)
            other_half = (STATE[None, :] & 1) != (winner[:, None] & 1)
            winner_allowed = np.where(dqpsk_step[:, None], other_half, True)
            winner_before = winner
            winner = self.select(pm, winner_allowed, "winner at step %d" % step)
            if self.observer:
                self.observer(channels, block, step, pm_before, cand, allowed, dec, winner)

            # register exchange
            branch = (STATE[None, :] - dec) % 8
            symbol = np.where(is_gfsk[:, None], STATE[None, :] & 1,
                              np.take_along_axis(dpsk_symbol, branch, axis=1))
            survivor = np.concatenate([symbol[:, :, None],
                                       survivor[lane[:, None], dec, :DEPTH - 1]], axis=2)

            # tracker update through the trackers of step u - 1
            theta_prev = theta_history[step]
            omega_prev = omega_history[step]
            source = np.take_along_axis(map_history[step], dec, axis=1)
            theta_j = np.take_along_axis(theta_prev, source, axis=1)
            omega_j = np.take_along_axis(omega_prev, source, axis=1)
            if T < STATES:
                # A predecessor that reads the winner's tracker on a GFSK step takes the
                # winner's phase moved by the phase of the bits in which the two states differ
                shift = p["hphase"][:, None] * (SIGN_SUM[3][dec] - SIGN_SUM[3][winner_before][:, None])
                theta_j = (theta_j + np.where(is_gfsk[:, None] & (source == 0), shift, 0)) % 1024
            beta = np.where(is_gfsk[:, None], p["hphase"][:, None] * (2 * (STATE[None, :] & 1) - 1), 0)
            gamma = np.where(is_gfsk[:, None], 0,
                             128 * STATE[None, :] + np.take_along_axis(delta, branch, axis=1))
            base = theta_j + omega_j + beta
            eps = wrap10(phi[:, None] - base - gamma)
            theta_state = (base + rnd(eps, p["kp"][:, None])) % 1024
            # the frequency takes the error only up to half the 8DPSK symbol spacing
            omega_state = np.clip(omega_j + rnd(np.clip(eps, -64, 63), p["ki"][:, None]), -512, 511)
            if T == STATES:
                theta_new = theta_state.copy()
                omega_new = omega_state.copy()
                map_history.append(map_history[-1])
            else:
                theta_new, omega_new, state_map, followed = self.ranked_update(
                    pm, winner_allowed, theta_state, omega_state)
                map_history.append(state_map)
            theta_history.append(theta_new)
            omega_history.append(omega_new)

            if traced is not None:
                k = traced
                self.out.write(
                    "step index=%04x m=%d type=%s L=%d tau=%d M=%d d=%d YI=%d YQ=%d DI=%d DQ=%d "
                    "phi=%d e=%d dtau=%d psi=%s PM=%s dec=%s winner=%d decision=%d theta=%s omega=%s\n"
                    % ((self.index_start + block) & 0xFFFF, step, "G" if is_gfsk[k] else "D", L,
                       tau_m[k], M[k], d[k], yi[k], yq[k], di[k], dq[k], phi[k], e[k], dtau[k, step],
                       ",".join(map(str, psi[k])), ",".join(map(str, pm[k])),
                       ",".join(map(str, dec[k])), winner[k], decisions[k, step],
                       ",".join(map(str, theta_new[k])), ",".join(map(str, omega_new[k]))))

        return {"decisions": decisions, "g": g, "rate": p["rate"], "tau": tau_end, "pm": pm,
                "survivor": survivor, "winner": winner, "theta": theta_history[-1],
                "omega": omega_history[-1], "map": map_history[-1],
                "followed": followed if T < STATES else ctx.followed[ch]}

    # TRACKERS BY RANK

    def tracker_map_at_start(self, winner, followed):
        """Tracker of every state for the trackers that the context holds."""
        lanes = len(winner)
        if self.trackers == STATES:
            return np.broadcast_to(STATE, (lanes, STATES)).copy()
        state_map = np.zeros((lanes, STATES), dtype=np.int64)
        for k in range(self.trackers - 1, 0, -1):
            hit = followed[:, k - 1][:, None] == STATE[None, :]
            state_map = np.where(hit, k, state_map)
        return np.where(STATE[None, :] == winner[:, None], 0, state_map)

    def ranked_update(self, pm, allowed, theta_state, omega_state):
        """Tracker k takes the update of the state ranked k among the states that the
        winner search allows. Every other state takes the winner's tracker, 0."""
        T = self.trackers
        diff = (pm[:, :, None] - pm[:, None, :]) % 1024
        lower = BIT_INDEX[:, None] < BIT_INDEX[None, :]
        beats = (diff > 512) | (((diff == 0) | (diff == 512)) & lower)        # [lane, a, b]
        beats &= allowed[:, :, None] & ~np.eye(STATES, dtype=bool)[None]
        rank = np.where(allowed, beats.sum(axis=1), STATES)
        theta_new = np.zeros((len(pm), T), dtype=np.int64)
        omega_new = np.zeros((len(pm), T), dtype=np.int64)
        followed = np.zeros((len(pm), T - 1), dtype=np.int64)
        for k in range(T):
            hit = rank == k
            theta_new[:, k] = np.bitwise_or.reduce(np.where(hit, theta_state, 0), axis=1)
            omega_new[:, k] = np.bitwise_or.reduce(np.where(hit, omega_state & 1023, 0), axis=1)
            if k:
                followed[:, k - 1] = np.bitwise_or.reduce(np.where(hit, STATE[None, :], 0), axis=1)
        omega_new = np.where(omega_new >= 512, omega_new - 1024, omega_new)
        state_map = np.where(rank < T, rank, 0)
        return theta_new, omega_new, state_map, followed

    # ONE ENGINE FRAME

    def run_engine_frame(self, engine, frames, pending_configs):
        ctx = self.context
        frame = frames[engine.number]
        block = engine.number - 1
        last = min(engine.last_slot, CHANNELS - 1)
        channels = list(range(last + 1))
        if not channels:
            return []

        for s in channels:
            queue = pending_configs[s]
            while queue and queue[0][0] <= block:
                ctx.configure(s, queue.popleft()[1])

        ch = np.array(channels)
        same_count = ctx.restarts[ch] == engine.restarts
        prev = ctx.complete_prev[ch] & same_count
        cur = ctx.complete_cur[ch] & same_count
        nxt = np.array([frame.complete(s) and not (s == 0 and engine.hold) for s in channels])
        xi, xq = self.read_block(channels, block, (prev, cur, nxt))

        if self.trace in channels:
            s = self.trace
            self.out.write(
                "block channel=%d index=%04x sent=%04x hphase=%d isi=%d rate=%d kp=%d ki=%d kt=%d "
                "hlen=%d inpkt=%d cnt=%d tau=%d complete=%d%d%d restarts=%d fresh=%d\n"
                % (s, (self.index_start + block) & 0xFFFF, (self.index_start + block - 1) & 0xFFFF,
                   *(int(ctx.parameters[name][s]) for name in RESET_PARAMETERS),
                   ctx.inpkt[s], ctx.cnt[s], ctx.tau[s], prev[s], cur[s], nxt[s],
                   engine.restarts, engine.fresh))

        result = self.run_block(channels, block, xi, xq)

        sent = []
        earlier = frames.get(block - 1)
        for lane, s in enumerate(channels):
            bits, count, kinds = pack(result["decisions"][lane], ctx.g_last[s], ctx.rate_last[s])
            flag = int(engine.fresh or not (prev[lane] and cur[lane] and nxt[lane]))
            cycle = earlier.cycles.get(SLOT_BEATS * s + 7, NO_BEAT) if earlier else NO_BEAT
            sent.append(Block(s, (self.index_start + block - 1) & 0xFFFF, count, flag, bits, cycle,
                              result["decisions"][lane].tolist(), kinds))

        ctx.tau[ch] = result["tau"]
        ctx.pm[ch] = result["pm"]
        ctx.survivor[ch] = result["survivor"]
        ctx.winner[ch] = result["winner"]
        ctx.theta[ch] = result["theta"]
        ctx.omega[ch] = result["omega"]
        ctx.followed[ch] = result["followed"]
        ctx.g_last[ch] = result["g"]
        ctx.rate_last[ch] = result["rate"]
        ctx.cnt[ch] = np.minimum(ctx.cnt[ch] + BLOCK_SYMBOLS, 4095)
        ctx.complete_prev[ch] = cur
        ctx.complete_cur[ch] = nxt
        ctx.restarts[ch] = engine.restarts

        # markers of the aligned input frame go into the stores of their jobs,
        # and those of slots that did not run are dropped with the restart
        for s, marker in frame.markers.items():
            if s <= last:
                ctx.merge_marker(s, marker)
        return sent

    def run(self, beats):
        frames = input_side(beats)
        schedule = engine_schedule(frames, self.offset, self.spacing)
        pending_configs = [deque() for _ in range(CHANNELS)]
        blocks = []
        for engine in schedule:
            frame = frames[engine.number]
            self.write_frame(frame)
            for channel, word in frame.configs:
                pending_configs[channel].append((frame.number, word))
            blocks.extend(self.run_engine_frame(engine, frames, pending_configs))
        self.frames = frames
        self.schedule = schedule
        return blocks


def write_expected(path, blocks, comment):
    with open(path, "w") as handle:
        handle.write("// %s\n" % comment)
        for block in blocks:
            handle.write(block_line(block) + "\n")
        handle.write(end_line() + "\n")


def compare(blocks, path):
    expected = [parse_block_line(value) for value in read_hex(path)]
    for number, (block, want) in enumerate(zip(blocks, expected)):
        got = (block.drop, block.flag, block.count, block.channel, block.index, block.bits, block.cycle)
        if got != want:
            return "block %d differs: model %s, file %s" % (number, got, want)
    if len(blocks) != len(expected):
        return "model has %d blocks, file %d" % (len(blocks), len(expected))
    return None


def main():
    parser = argparse.ArgumentParser(description="Bit-true model of the MLSD demodulator: reads a "
                                     "stimulus hex file and prints or writes the expected output blocks.")
    parser.add_argument("stimulus", help="NAME.in.hex")
    parser.add_argument("-o", "--output", help="write the expected blocks to this .out.hex file")
    parser.add_argument("--check", help="compare with an existing .out.hex file")
    parser.add_argument("--trace", type=int, metavar="CHANNEL", help="print every step of one channel")
    parser.add_argument("--trackers", type=int, help="TRACKERS, default from rtl/mlsd_pkg.sv")
    parser.add_argument("--engine-offset", type=int, help="ENGINE_OFFSET, default from rtl/mlsd_pkg.sv")
    parser.add_argument("--random-memory", type=int, metavar="SEED",
                        help="start the sample buffer from random contents")
    args = parser.parse_args()

    memory = None
    if args.random_memory is not None:
        memory = np.random.default_rng(args.random_memory).integers(0, 1 << 32, (CHANNELS, RING_DWORDS, 2))
    model = Model(args.trackers, args.engine_offset, memory, args.trace)
    try:
        blocks = model.run(read_stimulus(args.stimulus))
    except SpecError as error:
        raise SystemExit("outside the specification: %s" % error)
    if args.output:
        write_expected(args.output, blocks, "expected blocks of %s, TRACKERS %d, ENGINE_OFFSET %d"
                       % (Path(args.stimulus).name, model.trackers, model.offset))
    if args.check:
        difference = compare(blocks, args.check)
        if difference:
            raise SystemExit("MISMATCH %s" % difference)
        print("match: %d blocks" % len(blocks))
    if not (args.output or args.check or args.trace is not None):
        for block in blocks:
            print("channel %2d index %04x count %2d flag %d bits %012x cycle %d"
                  % (block.channel, block.index, block.count, block.flag, block.bits, block.cycle))


if __name__ == "__main__":
    main()
