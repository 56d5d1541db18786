#!/usr/bin/env python3
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import mstx_model as model  # noqa: E402

OUT_DIR = os.path.dirname(os.path.abspath(__file__))
MAGIC = 0x4D535458
VERSION = 2
HEADER_WORDS = 32
FRAME_WORDS = 12
KEY_WORDS = 10
PHASE_WORDS = 64
NO_SA = 0xFF

# FLAGS SHARED WITH THE TESTBENCH
FRAME_DISCARD = 1
FRAME_HOLD_LATE = 2                     # the hold after the first beat starts after the second instead
FRAME_MAC_STALL = 4                     # the testbench's MAC stalls the frame's channel after byte 28
KEY_BAD = 1
KEY_INTERRUPTED = 2
KEY_BACKGROUND = 4
KEY_TRIGGERED = 8
PHASE_CORE_RESET = 1
PHASE_FAB_RESET = 2
PHASE_CONFIG = 4
PHASE_SWEEP = 8
PHASE_BEAT_ROUND = 16
PHASE_TEST_MODE = 32                    # the core reset at the phase's start is applied in test mode
PHASE_CUT_BUSY = 64                     # the cut waits for a frame in mid-transfer at every port
TRIGGER_NONE = 0
TRIGGER_BEAT = 1
TRIGGER_DONE = 2
TRIGGER_QUIET = 3
BOUND_SHIFT = 8
PAUSE_SHIFT = 16                        # cycles the queue manager holds a frame after its first beat

# express bound cases, as numbered in the testbench's report
BOUND_ALIGN = 1
BOUND_HASH = 2
BOUND_HEADER = 3
BOUND_LOAD = 4
BOUND_HELD = 5
BOUND_PACED = 6

QUIET_DELAY = 12                        # cycles from the last frame out to a trial's start
RELEASE_PAUSE = 200                     # cycles held after the second beat, beyond the MAC stall of 120
HELD_CYCLES = 16600                     # a 1,550-byte frame at 100 Mb/s, which the sublayer may send whole meanwhile
HELD_DELAY = 600                        # cycles from the filling frame's last beat to the other ports' frames
HELD_TRIALS = [(3, 102), (2, 102), (1, 312), (0, 569)]     # held stream and the length that fills its reservation
PACED_FRAMES = 9
PACED_HEADER = 16                       # cycles from port 1's first beat to the earliest offer of port 0

DEFAULT_MAC = bytes(6)
DEFAULT_PORT_ID = [p + 1 for p in range(model.PORTS)]


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.model = model.MstxModel()
        self.exhausted = [False] * model.SAS
        self.frames = []
        self.keys = []
        self.phases = []
        self.params = [0] * 16
        self.used_keys = set()
        self.phase(config=(DEFAULT_MAC, DEFAULT_PORT_ID))

    # PHASES

    def phase(self, config=None, core_reset=False, fab_reset=False, sweep=False, pn_writes=(), cut_after=0,
              cut_delay=0, fab_after=0, beat_round=False, test_mode=False, cut_busy=False, held=(), paced=(),
              preempts=None):
        if self.phases:
            self.finish_phase()
        flags = PHASE_BEAT_ROUND if beat_round else 0
        if test_mode:
            assert core_reset and not fab_reset and not sweep, "test mode is entered for a core reset alone"
            flags |= PHASE_TEST_MODE
        if cut_busy:
            assert cut_after, "the wait for busy ports follows a cut"
            flags |= PHASE_CUT_BUSY
        if core_reset:
            flags |= PHASE_CORE_RESET
            self.model.core_reset()
            self.exhausted = [False] * model.SAS
        if fab_reset:
            flags |= PHASE_FAB_RESET
            self.model.set_config(DEFAULT_MAC, DEFAULT_PORT_ID)
        if sweep:
            # the sweeps end with a core reset of their own
            assert core_reset, "sweeps start from a reset"
            flags |= PHASE_SWEEP
        if config is not None:
            flags |= PHASE_CONFIG
            self.model.set_config(*config)
        if fab_after:
            assert self.model.sci_mac == DEFAULT_MAC and self.model.port_id == DEFAULT_PORT_ID, \
                "a fabric reset in mid-traffic needs the configuration at its reset values"
            # the testbench parks 0x777 in SA_PN15 around the fabric reset
            self.model.write_pn(15, 0x777)
        writes = list(pn_writes) + [(NO_SA, 0)] * (2 - len(pn_writes))
        self.model.irq_status = 0
        self.phases.append({"flags": flags, "sci": self.model.sci_mac, "port_id": list(self.model.port_id),
                            "writes": writes, "cut_after": cut_after, "cut_delay": cut_delay,
                            "fab_after": fab_after, "fg_valid": self.model.sa_valid_mask(), "sas": {},
                            "late_keys": set(), "pn_writes_done": False, "held": mask(held),
                            "held_cycles": HELD_CYCLES if held else 0, "paced": mask(paced),
                            "preempts_care": 0 if preempts is None else (1 << model.PORTS) - 1,
                            "preempts": list(preempts or [0] * model.PORTS)})
        return len(self.phases) - 1

    def current(self):
        return self.phases[-1]

    def finish_phase(self):
        phase = self.current()
        if not phase["pn_writes_done"]:
            self.pn_writes_now()
            phase["pn_writes_done"] = True
        if phase["fab_after"]:
            assert self.model.irq_status == 0, "interrupt events in a phase with a fabric reset"
        phase["valid"] = self.model.sa_valid_mask()
        phase["irq"] = self.model.irq_status
        phase["pn_care"] = sum(1 << sa for sa in range(model.SAS) if not self.exhausted[sa])
        phase["next_pn"] = [pn & 0xFFFFFFFF for pn in self.model.next_pn]
        phase["frames"] = list(self.model.frames)
        phase["discards"] = list(self.model.discards)

    def pn_writes_now(self):
        # the testbench writes SA_PN once the phase's keys are installed
        for sa, value in self.current()["writes"]:
            if sa != NO_SA:
                self.model.write_pn(sa, value)
        self.current()["fg_valid"] = self.model.sa_valid_mask()

    # STIMULUS

    def fresh_key(self):
        while True:
            key = bytes(self.rng.getrandbits(8) for _ in range(16))
            if key not in self.used_keys:
                self.used_keys.add(key)
                return key

    def random_config(self):
        mac = bytes([self.rng.getrandbits(8) & 0xFE | 0x02]) + bytes(self.rng.getrandbits(8) for _ in range(5))
        return mac, [self.rng.randrange(1, 0x10000) for _ in range(model.PORTS)]

    def key(self, sa, key=None, bad=0, interrupted=False, background=0, trigger=None):
        # bad: number of words, key_last on the last of them
        # background: offered that many cycles after the phase's frames are released
        # trigger: (frame, beat, delay), offered once that beat of the frame has moved
        phase = self.current()
        if key is None:
            key = self.fresh_key()
        flags = KEY_BAD if bad else 0
        delay = bad
        trigger_frame = trigger_beat = 0
        if interrupted:
            flags |= KEY_INTERRUPTED
            delay = interrupted
        if background:
            flags |= KEY_BACKGROUND
            delay = background
            assert sa not in phase["sas"], "SA %d has frames in this phase" % sa
        if trigger is not None:
            flags |= KEY_TRIGGERED
            trigger_frame, trigger_beat, delay = trigger
        if not flags & (KEY_BACKGROUND | KEY_TRIGGERED):
            assert sa not in phase["sas"] and not phase["pn_writes_done"], "foreground key after frames"
        self.keys.append({"sa": sa, "key": key, "phase": len(self.phases) - 1, "flags": flags, "delay": delay,
                          "trigger": (trigger_frame, trigger_beat)})
        if bad:
            self.model.valid[sa] = False
        elif interrupted:
            self.model.valid[sa] = False
        else:
            self.model.install(sa, key)
            self.exhausted[sa] = False
        if flags & (KEY_BACKGROUND | KEY_TRIGGERED):
            phase["late_keys"].add(sa)
        elif not interrupted:
            phase["fg_valid"] = self.model.sa_valid_mask()
        return len(self.keys) - 1

    def random_frame_bytes(self, length):
        da = bytes(self.rng.getrandbits(8) for _ in range(6))
        sa = bytes([self.rng.getrandbits(8) & 0xFE]) + bytes(self.rng.getrandbits(8) for _ in range(5))
        body = bytes(self.rng.getrandbits(8) for _ in range(length - 12))
        return da + sa + body

    def frame(self, stream, sa, length, data=None, trigger=(TRIGGER_NONE, 0, 0), delay=0, bound=0, pause=0,
              hold_late=False, mac_stall=False):
        phase = self.current()
        owner = phase["sas"].setdefault(sa, stream)
        assert owner == stream, "SA %d used by two streams in one phase" % sa
        assert sa not in phase["late_keys"], "SA %d gets a key during this phase" % sa
        if not phase["pn_writes_done"]:
            self.pn_writes_now()
            phase["pn_writes_done"] = True
        if data is None:
            data = self.random_frame_bytes(length)
        assert len(data) == length
        out, pn = self.model.admit(stream, sa, data)
        if pn == model.LAST_PN:
            self.exhausted[sa] = True
        kind, frame, beat = trigger
        self.frames.append({"stream": stream, "sa": sa, "data": data, "out": out, "pn": pn or 0,
                            "phase": len(self.phases) - 1, "trigger": (kind, frame, beat, delay), "bound": bound,
                            "pause": pause, "hold_late": hold_late, "mac_stall": mac_stall})
        return len(self.frames) - 1

    def random_length(self, low=model.MIN_LEN, high=model.MAX_LEN, short=0.3):
        if self.rng.random() < short:
            return self.rng.randint(low, max(low, min(high, 128)))
        return self.rng.randint(low, high)

    # OUTPUT

    def words(self):
        self.finish_phase()
        frame_base = HEADER_WORDS
        key_base = frame_base + FRAME_WORDS * len(self.frames)
        phase_base = key_base + KEY_WORDS * len(self.keys)
        data_base = phase_base + PHASE_WORDS * len(self.phases)
        data = []
        table = []
        for frame in self.frames:
            in_offset = data_base + len(data)
            data += pack_bytes(frame["data"])
            out_offset = 0
            if frame["out"] is not None:
                out_offset = data_base + len(data)
                data += pack_bytes(frame["out"])
            kind, trigger_frame, beat, delay = frame["trigger"]
            flags = (FRAME_DISCARD if frame["out"] is None else 0) | frame["bound"] << BOUND_SHIFT
            flags |= frame["pause"] << PAUSE_SHIFT
            flags |= (FRAME_HOLD_LATE if frame["hold_late"] else 0) | (FRAME_MAC_STALL if frame["mac_stall"] else 0)
            table += [frame["stream"], frame["sa"], len(frame["data"]), frame["phase"], flags, in_offset,
                      out_offset, frame["pn"], kind, trigger_frame, beat, delay]
        for key in self.keys:
            table += [key["sa"]] + pack_bytes(key["key"]) + [key["phase"], key["flags"], key["delay"]]
            table += list(key["trigger"])
        for phase in self.phases:
            sci = phase["sci"]
            words = [phase["flags"], int.from_bytes(sci[:4], "big"), int.from_bytes(sci[4:], "big")]
            words += phase["port_id"]
            for sa, value in phase["writes"]:
                words += [sa, value]
            words += [phase["cut_after"], phase["cut_delay"], phase["fab_after"], phase["valid"], phase["irq"],
                      phase["pn_care"]]
            words += phase["next_pn"] + phase["frames"] + phase["discards"] + [phase["fg_valid"]]
            words += [phase["held"], phase["held_cycles"], phase["paced"], phase["preempts_care"]] + phase["preempts"]
            words += [0] * (PHASE_WORDS - len(words))
            assert len(words) == PHASE_WORDS
            table += words
        total = data_base + len(data)
        header = [MAGIC, VERSION, len(self.frames), frame_base, len(self.keys), key_base, len(self.phases),
                  phase_base, data_base, total, 0, 0, 0, 0, 0, 0] + self.params
        assert len(header) == HEADER_WORDS
        return header + table + data

    def write(self):
        path = os.path.join(OUT_DIR, self.name + ".hex")
        words = self.words()
        with open(path, "w") as handle:
            handle.write("// Generated by tests/cases/gen_vectors.py from model/mstx_model.py; do not edit.\n")
            for word in words:
                handle.write("%08x\n" % (word & 0xFFFFFFFF))
        return path, len(words)


def mask(streams):
    return sum(1 << stream for stream in streams)


def pack_bytes(data):
    padded = data + bytes(-len(data) % 4)
    return [int.from_bytes(padded[i:i + 4], "big") for i in range(0, len(padded), 4)]


def read_published_frame():
    fields = {}
    with open(os.path.join(ROOT, "tests", "fixtures", "macsec_annex_c.txt")) as handle:
        inside = False
        for line in handle:
            line = line.strip()
            if line.startswith("["):
                inside = line.startswith("[60-octet frame, confidentiality")
            elif inside and "=" in line:
                name, _, value = line.partition("=")
                fields[name.strip()] = bytes.fromhex(value.strip())
    header = fields["DA"] + fields["SA"] + b"\x88\xE5" + fields["TCI"] + fields["SL"] + fields["PN"] + fields["SCI"]
    frame = fields["DA"] + fields["SA"] + fields["DATA"]
    return frame, header + fields["SECURE"] + fields["ICV"], fields


def keys_for(case, sas, **options):
    return [case.key(sa, **options) for sa in sas]


# RUNS

def workload():
    case = Case("workload", 11)
    case.phase(config=case.random_config())
    keys_for(case, [0, 1, 2, 4, 6, 8])
    # single stream for block_cycles, a key for another SA meanwhile
    case.phase()
    case.key(14, background=200)
    case.params[0] = case.frame(1, 1, 1514)
    case.frame(1, 1, 1514)
    # every port with its own SA, every MAC ready
    case.phase()
    case.key(15, background=3000)
    case.params[1] = len(case.frames)
    for _ in range(4):
        for stream in (0, 2, 4, 6, 8):
            case.frame(stream, stream, 1514)
    case.params[2] = 6                      # window for mbps, in first beats of the group
    case.params[3] = 16
    return case


def express():
    case = Case("express", 12)
    case.phase(config=case.random_config())
    keys_for(case, [0, 2, 4, 6, 8, 1, 11, 3, 5, 7, 9, 13])
    case.phase()
    background = []
    for _ in range(3):
        for stream in (0, 2, 4, 6, 8):
            background.append(case.frame(stream, stream, case.rng.randint(1200, 1518)))
    trials = 30
    previous = None
    express_sa = {1: [1, 11], 3: [3, 13], 5: [5], 7: [7], 9: [9]}
    for trial in range(trials):
        stream = (3, 5, 7, 9)[trial // 4 % 4] if trial % 4 == 3 else 1
        choices = express_sa[stream]
        sa = choices[trial % len(choices)]
        delay = 40 + (trial * 7) % 23
        if previous is None:
            trigger = (TRIGGER_BEAT, background[0], 40)
        else:
            trigger = (TRIGGER_DONE, previous, 0)
        previous = case.frame(stream, sa, case.rng.randint(60, 200), trigger=trigger, delay=delay, bound=BOUND_ALIGN)
    case.params[0] = trials

    # Each trial below starts once every earlier frame is out, its preemptable frames first and its express
    # frame OFFSET cycles later. The queue manager serves the preemptable streams a beat at a time.
    case.phase(beat_round=True)
    use = {stream: 0 for stream in express_sa}

    def trial(bound, preemptable, stream, offset, length=None):
        first = len(case.frames)
        for other in preemptable:
            size = length or case.rng.randint(96, 128)
            case.frame(other, other, size, trigger=(TRIGGER_QUIET, first, 0), delay=QUIET_DELAY)
        choices = express_sa[stream]
        sa = choices[use[stream] % len(choices)]
        use[stream] += 1
        case.frame(stream, sa, case.rng.randint(60, 100), trigger=(TRIGGER_QUIET, first, 0),
                   delay=QUIET_DELAY + offset, bound=bound)

    # a preemptable header ahead of the express first beat in the front end's header buffer
    for preemptable, stream in (((0,), 3), ((4,), 5), ((6, 8), 1)):
        for offset in range(13):
            trial(BOUND_HEADER, preemptable, stream, offset)

    # Three rounds of minimum frames on ports 1 to 4 keep the hash unit behind the lane, with four first
    # blocks in each round. The express port turns with the offset. Below 128 cycles the express first beat
    # meets the first round's headers in the front end, as in the trials above.
    for offset in range(128, 213):
        trial(BOUND_HASH, (2, 4, 6, 8) * 3, 2 * (offset % 5) + 1, offset, length=60)

    # Express first beat behind the next preemptable frame of its own port. That frame's header words take
    # only free FIFO slots, between the reads of the frame before it and the writes of its own blocks,
    # while the other four ports carry longer preemptable frames. The express frame is due OFFSET cycles
    # after the cycle that follows the move of the next frame's first beat.
    def loaded_trial(port, offset):
        first = len(case.frames)
        for other in range(model.PORTS):
            if other != port:
                case.frame(2 * other, 2 * other, case.rng.randint(500, 700), trigger=(TRIGGER_QUIET, first, 0),
                           delay=QUIET_DELAY)
        own = 2 * port
        case.frame(own, own, case.rng.randint(250, 350), trigger=(TRIGGER_QUIET, first, 0), delay=QUIET_DELAY)
        following = case.frame(own, own, case.rng.randint(150, 250))
        stream = own + 1
        choices = express_sa[stream]
        sa = choices[use[stream] % len(choices)]
        use[stream] += 1
        case.frame(stream, sa, case.rng.randint(60, 100), trigger=(TRIGGER_BEAT, following, 0), delay=offset,
                   bound=BOUND_LOAD)

    for port in range(model.PORTS):
        for offset in range(17):
            loaded_trial(port, offset)

    # The queue manager holds an express frame after its first beat while it sends a frame for an invalid
    # SA on another port, whose beats are always ready, so the progress rule still holds. The express
    # header stays in the front end and the next preemptable frame of its port may not start its header.
    # That frame's first block then reaches the output unit before its descriptor word, between the
    # previous frame's ICV and its own header, and has to wait there.
    for port in range(model.PORTS):
        first = len(case.frames)
        filler = 6 if port == 2 else 4
        case.frame(filler, 15 if port == 2 else 14, 1518, trigger=(TRIGGER_QUIET, first, 0), delay=QUIET_DELAY)
        own = 2 * port
        before = case.frame(own, own, 100, trigger=(TRIGGER_QUIET, first, 0), delay=QUIET_DELAY)
        case.frame(own, own, case.rng.randint(100, 200))
        stream = own + 1
        choices = express_sa[stream]
        sa = choices[use[stream] % len(choices)]
        use[stream] += 1
        case.frame(stream, sa, case.rng.randint(60, 100), trigger=(TRIGGER_BEAT, before, 12), pause=150)

    # The MAC stalls a short preemptable frame after its header, so that its last words are still in the
    # FIFO when the next frame's header words arrive. That frame is held after its second beat, short of
    # its first block, and its descriptor word is read with no release counted once the MAC takes the
    # short frame again. An express frame for an invalid SA on another port keeps the queue manager busy
    # during the hold.
    for port in range(1, model.PORTS):
        first = len(case.frames)
        own = 2 * port
        case.frame(own, own, case.rng.randint(60, 80), trigger=(TRIGGER_QUIET, first, 0), delay=QUIET_DELAY,
                   mac_stall=True)
        held = case.frame(own, own, case.rng.randint(60, 200), pause=RELEASE_PAUSE, hold_late=True)
        filler = 5 if port == 1 else 3
        case.frame(filler, 10 if port == 1 else 12, 1518, trigger=(TRIGGER_BEAT, held, 0))

    # HELD CHANNEL
    # The channel of one stream is held unread from the phase's start. A frame of LENGTH fills that
    # stream's reservation, so that the next frame of the stream has room for its first beat alone. The
    # other ports' express frames follow one at a time, then preemptable frames of the held port and two
    # others together, all while the channel stays held.
    for stream, length in HELD_TRIALS:
        case.phase(held=(stream,))
        filling = case.frame(stream, stream, length)
        case.frame(stream, stream, 200)
        trigger = (TRIGGER_BEAT, filling, (length + 7) // 8 - 1)
        delay = HELD_DELAY
        express_ports = [port for port in range(model.PORTS) if port != stream // 2] if stream % 2 else []
        for port in express_ports:
            offered = case.frame(2 * port + 1, 2 * port + 1, case.rng.randint(60, 100), trigger=trigger, delay=delay,
                                 bound=BOUND_HELD)
            trigger = (TRIGGER_DONE, offered, 0)
            delay = QUIET_DELAY
        others = [port for port in range(model.PORTS) if port != stream // 2]
        for port in ([stream // 2] + others[:2]) if stream % 2 else others:
            case.frame(2 * port, 2 * port, 300, trigger=trigger, delay=delay)

    # LINE RATE
    # Port 1's express frames back to back with its channel pulled at 100 Mb/s, so that each next frame
    # finds the reservation nearly full. A port 0 express frame is offered at an offset across the wait
    # for room after each of their first beats, and another one in the middle of the frame. Offsets start
    # after port 1's header is out of the shared express header buffer: an offer during that header has
    # another express frame in progress, which the express bound leaves out.
    case.phase(paced=(3,))
    slow = [case.frame(3, 3, case.rng.randint(60, 300)) for _ in range(PACED_FRAMES)]
    for index, frame in enumerate(slow[1:]):
        delay = PACED_HEADER + (index * 9) % 64
        case.frame(1, 1, 60, trigger=(TRIGGER_BEAT, frame, 0), delay=delay, bound=BOUND_PACED)
        middle = (len(case.frames[frame]["data"]) + 7) // 16
        case.frame(1, 1, 60, trigger=(TRIGGER_BEAT, frame, middle), delay=case.rng.randint(0, 40), bound=BOUND_PACED)

    # PREEMPTS
    # Three long preemptable frames of port 0 with port 1's express frames cutting in: no suspension of
    # either port counts. Then the same with one express frame of port 0 in the middle of the second
    # frame, which counts once for port 0.
    for own in (False, True):
        case.phase(preempts=[int(own), 0, 0, 0, 0])
        long_frames = [case.frame(0, 0, 1518) for _ in range(3)]
        trigger = (TRIGGER_BEAT, long_frames[0], 20)
        for _ in range(12):
            cut = case.frame(3, 3, 60, trigger=trigger, delay=case.rng.randint(100, 300))
            trigger = (TRIGGER_BEAT, cut, 0)
        if own:
            case.frame(1, 1, 60, trigger=(TRIGGER_BEAT, long_frames[1], 90))
    return case


def interleave(seed):
    case = Case("interleave_%d" % seed, 100 + seed)
    case.phase(config=case.random_config())
    sas = {stream: [stream, stream + 10] if stream < 5 else [stream] for stream in range(model.STREAMS)}
    keys_for(case, range(15))
    case.phase()
    case.key(15, background=1500)
    order = []
    for stream in range(model.STREAMS):
        order += [stream] * 4
    case.rng.shuffle(order)
    count = {stream: 0 for stream in range(model.STREAMS)}
    for stream in order:
        choices = sas[stream]
        case.frame(stream, choices[count[stream] % len(choices)], case.random_length())
        count[stream] += 1
    case.phase()
    for _ in range(3):
        case.frame(9, 15, case.random_length())
        case.frame(8, 8, case.random_length())
    # a fresh key for SA 0, a dropped key for SA 14 whose frames are then discarded
    case.phase()
    case.key(0)
    case.key(14, bad=2)
    for _ in range(2):
        case.frame(0, 0, case.random_length())
        case.frame(1, 1, case.random_length())
        case.frame(4, 14, case.random_length(short=0.7))
    return case


def reset_single():
    case = Case("reset_single", 21)
    # configuration stays at its reset values, so a fabric reset leaves every frame unchanged
    case.phase()
    keys_for(case, range(10))
    for _ in range(3):
        for stream in range(model.STREAMS):
            case.frame(stream, stream, case.rng.randint(300, 1518))
    case.current()["cut_after"] = 12
    case.current()["cut_delay"] = case.rng.randrange(200)
    # core reset alone in mid-traffic; every SA is invalid afterwards
    case.phase(core_reset=True)
    case.frame(2, 2, 100)
    # fabric reset alone in mid-traffic and in mid-access
    case.phase(fab_after=8)
    keys_for(case, range(10))
    for _ in range(3):
        for stream in range(model.STREAMS):
            case.frame(stream, stream, case.rng.randint(200, 1518))
    # core reset from the pin in test mode, with every port in mid-frame at a MAC channel
    case.phase(cut_after=1, cut_busy=True)
    for _ in range(2):
        for stream in range(model.STREAMS):
            case.frame(stream, stream, case.rng.randint(600, 1518))
    case.phase(core_reset=True, test_mode=True)
    keys_for(case, range(10))
    for stream in range(model.STREAMS):
        case.frame(stream, stream, case.random_length())
    # back in functional mode without a reset
    case.phase()
    for stream in range(model.STREAMS):
        case.frame(stream, stream, case.random_length())
    return case


def reset_cross():
    case = Case("reset_cross", 22)
    case.phase(config=case.random_config())
    keys_for(case, range(10))
    for _ in range(3):
        for stream in range(model.STREAMS):
            case.frame(stream, stream, case.random_length(200))
    case.current()["cut_after"] = case.rng.randint(4, 10)
    case.current()["cut_delay"] = case.rng.randrange(300)
    # both resets together, then the sweeps over a core-register access
    case.phase(core_reset=True, fab_reset=True, sweep=True)
    case.params[0] = 56                     # core reset offsets, 2.5 ns apart
    case.params[1] = 56                     # fabric reset offsets, 2.5 ns apart
    case.phase(core_reset=True, config=case.random_config())
    keys_for(case, range(10))
    for _ in range(2):
        for stream in range(model.STREAMS):
            case.frame(stream, stream, case.random_length())
    return case


def keys():
    case = Case("keys", 31)
    case.phase(config=case.random_config())
    keys_for(case, range(10))
    # key of SA 4 offered while its frames are in the engine
    case.phase()
    for stream in range(model.STREAMS):
        if stream != 4:
            for _ in range(2):
                case.frame(stream, stream, case.rng.randint(200, 1518))
    sa4 = [case.frame(4, 4, length) for length in (300, 700, 1518, 1518)]
    case.key(4, trigger=(sa4[-1], 8, 0))
    case.phase()
    for _ in range(3):
        case.frame(4, 4, case.rng.randint(60, 1518))
    for stream in (0, 1, 9):
        case.frame(stream, stream, case.rng.randint(60, 600))
    # core reset in mid-installation, at two points of the schedule
    case.phase()
    case.key(7, interrupted=30)
    case.phase(core_reset=True)
    case.key(8, interrupted=100)
    # a key without key_last on its fourth word drops the SA
    case.phase(core_reset=True)
    case.key(9)
    case.key(9, bad=2)
    case.key(8)
    case.key(8, bad=6)
    case.frame(7, 7, 100)
    case.frame(8, 8, 120)
    case.frame(9, 9, 90)
    # fresh keys after the reset, then PN exhaustion
    case.phase()
    keys_for(case, range(10))
    for stream in range(model.STREAMS):
        for _ in range(2):
            case.frame(stream, stream, case.rng.randint(60, 400))
    case.phase(pn_writes=[(5, 0xFFFFFFFD)])
    for _ in range(5):
        case.frame(5, 5, case.rng.randint(60, 300))
    case.phase(pn_writes=[(6, 2), (6, 0x100)])
    case.key(5)
    for _ in range(2):
        case.frame(5, 5, case.rng.randint(60, 300))
        case.frame(6, 6, case.rng.randint(60, 300))
    return case


def minframes():
    case = Case("minframes", 41)
    case.phase(config=case.random_config())
    keys_for(case, range(10))
    case.phase()
    for _ in range(24):
        case.frame(4, 4, 60)
    for _ in range(12):
        case.frame(5, 5, 60)
    case.phase()
    for _ in range(6):
        for stream in range(model.STREAMS):
            case.frame(stream, stream, case.rng.randint(60, 64))
    case.phase()
    for _ in range(5):
        for stream in range(model.STREAMS):
            case.frame(stream, stream, 60)
    return case


def slowports():
    case = Case("slowports", 51)
    case.phase(config=case.random_config())
    keys_for(case, range(10))
    case.phase()
    backbone = [case.frame(0, 0, 1514) for _ in range(16)]
    for stream in (2, 4, 6, 8):
        case.frame(stream, stream, 1000)
    # express bursts on the slow ports during a long backbone frame
    for stream in (3, 5, 7, 9):
        case.frame(stream, stream, 1514, trigger=(TRIGGER_BEAT, backbone[1], 20))
    case.params[0] = backbone[0]
    case.params[1] = backbone[-1]
    return case


def preempt():
    case = Case("preempt", 61)
    case.phase(config=case.random_config())
    keys_for(case, range(14))
    # backbone: express frames of port 0 and port 2 inside long preemptable frames
    case.phase()
    backbone = [case.frame(0, 0, 1514) for _ in range(4)]
    points = [(0, 30, 60), (0, 100, 60), (1, 20, 100), (1, 120, 60), (2, 60, 300), (3, 10, 60),
              (3, 90, 60)]
    for index, (frame, beat, length) in enumerate(points):
        case.frame(1, (1, 11)[index % 2], length, trigger=(TRIGGER_BEAT, backbone[frame], beat))
    for frame, beat in ((0, 60), (2, 150)):
        case.frame(5, 5, 60, trigger=(TRIGGER_BEAT, backbone[frame], beat))
    # express and preemptable frames on one slow port at line rate
    case.phase()
    slow = [case.frame(2, 2, 300) for _ in range(3)]
    for index, frame in enumerate(slow):
        case.frame(3, (3, 13)[index % 2], 100, trigger=(TRIGGER_BEAT, frame, 20), delay=(300, 800, 2000)[index])
    # short then long preemptable frame, express frame right after the long one starts;
    # express frames after a preemptable frame's first beats
    case.phase()
    case.frame(6, 6, 60)
    long_frame = case.frame(6, 6, 1000)
    case.frame(7, 7, 80, trigger=(TRIGGER_BEAT, long_frame, 5), delay=40)
    first = case.frame(8, 8, 300)
    case.frame(9, 9, 60, trigger=(TRIGGER_BEAT, first, 1))
    second = case.frame(8, 8, 200)
    case.frame(9, 9, 64, trigger=(TRIGGER_BEAT, second, 3))
    # long express frames on the slow ports, each with a preemptable frame of its port offered meanwhile
    case.phase()
    for port in range(1, 5):
        express = case.frame(2 * port + 1, 2 * port + 1, 1514)
        case.frame(2 * port, 2 * port, case.rng.randint(150, 250), trigger=(TRIGGER_BEAT, express, 20), delay=10 * port)
    return case


def ahb():
    case = Case("ahb", 71)
    # published example: 60-octet frame, SCI 12153524C0895E81, PN B2C28465, AN 2
    frame, published, fields = read_published_frame()
    port_id = list(DEFAULT_PORT_ID)
    port_id[1] = int.from_bytes(fields["SCI"][6:], "big")
    case.phase(config=(fields["SCI"][:6], port_id), pn_writes=[(2, int.from_bytes(fields["PN"], "big"))])
    case.key(2, key=fields["KEY"])
    case.params[0] = case.frame(2, 2, len(frame), data=frame)
    assert case.frames[-1]["out"] == published, "published 60-octet example not reproduced"
    case.frame(6, 9, 80)
    # configuration back to its reset values after a fabric reset
    case.phase(fab_reset=True, pn_writes=[(2, 0xC0000000)])
    case.frame(2, 2, 64)
    return case


def main():
    cases = [workload(), express(), interleave(1), interleave(2), reset_single(), reset_cross(), keys(),
             minframes(), slowports(), preempt(), ahb()]
    for case in cases:
        path, size = case.write()
        print("%-32s %3d frames %3d keys %2d phases %6d words" % (os.path.relpath(path, ROOT), len(case.frames),
                                                                 len(case.keys), len(case.phases), size))
    return 0


if __name__ == "__main__":
    sys.exit(main())
