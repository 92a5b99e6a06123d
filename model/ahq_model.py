# =============================================================================
# ahq_model.py  Transaction-level reference model of the candidate queue
# =============================================================================

import struct

# -----------------------------------------------------------------------------
# Codes and formats
# -----------------------------------------------------------------------------
SLOTS = 8
RAYS_PER_SLICE = 128
DIST_INFINITY = 0x7F800000

KIND_IGNORE = 0
KIND_ACCEPT = 1
KIND_TERMINATE = 2
KIND_INVALID = 3

EV_INSERT = 0
EV_CULL = 1
EV_CAND_CLOSED = 2
EV_RAY_OP_DROP = 3
EV_RESULT_DROP = 4
EV_PRUNE = 5
EV_ACCEPT = 6
EV_COMMIT = 7
EVENT_NAMES = ["insert", "cull", "cand_closed", "ray_op_drop",
               "result_drop", "prune", "accept", "commit"]

CNT_CAND_TAKEN = 0
CNT_CAND_MALFORMED = 1
CNT_ABSENT_SLICE = 2
CNT_RESULT_INVALID = 3
CNT_DISPATCHED = 4
CNT_ISSUE_DROPPED = 5
CNT_TIMEOUT_CLOSE = 6
CNT_RESULT_TAKEN = 7
CNT_SLICE_BASE = 8
COUNTERS = 16


def float_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def distance_of(record):
    return record & 0xFFFFFFFF


def key_of(record):
    return (record >> 32) & 0xFFFF


def magnitude(bits):
    return bits & 0x7FFFFFFF


def candidate_malformed(bits):
    sign = (bits >> 31) & 1
    exponent = (bits >> 23) & 0xFF
    return sign == 1 or exponent == 0xFF


def tmax_malformed(bits):
    sign = (bits >> 31) & 1
    exponent = (bits >> 23) & 0xFF
    mantissa = bits & 0x7FFFFF
    return sign == 1 or (exponent == 0xFF and mantissa != 0)


# -----------------------------------------------------------------------------
# One list entry
# -----------------------------------------------------------------------------
class Entry:
    def __init__(self, slot, record, sequence):
        self.slot = slot
        self.record = record
        self.sequence = sequence
        self.state = "queued"
        self.pruned = False
        self.terminate = False

    @property
    def order(self):
        return (magnitude(distance_of(self.record)), self.sequence)

    def live(self):
        return (not self.pruned) and self.state in ("queued", "offered", "dispatched", "held")


# -----------------------------------------------------------------------------
# One ray
# -----------------------------------------------------------------------------
class Ray:
    def __init__(self):
        self.open = False
        self.reset_life(0)

    def reset_life(self, tmax):
        self.bound = tmax
        self.entries = {}
        self.sequence = 0
        self.finished = False
        self.terminated = False
        self.committed = None
        self.offer = None

    def free_slots(self):
        return SLOTS - len(self.entries)

    def effective_bound(self):
        bound = magnitude(self.bound)
        for entry in self.entries.values():
            if entry.state == "held" and not entry.pruned:
                bound = min(bound, magnitude(distance_of(entry.record)))
        return bound

    def live_entries(self):
        return sorted((e for e in self.entries.values() if e.live()), key=lambda e: e.order)


# -----------------------------------------------------------------------------
# Model of the block at transaction level
# -----------------------------------------------------------------------------
class Model:
    def __init__(self, slices=8):
        self.slices = slices
        self.rays = {}
        self.counters = [0] * COUNTERS
        self.commits = []
        self.op_pruned = False

    def ray(self, ray_id):
        if ray_id not in self.rays:
            self.rays[ray_id] = Ray()
        return self.rays[ray_id]

    def event(self, index, count=1):
        self.counters[CNT_SLICE_BASE + index] += count

    def present(self, ray_id):
        return (ray_id >> 7) < self.slices

    # port side
    def port_candidate(self, ray_id, record):
        self.counters[CNT_CAND_TAKEN] += 1
        if candidate_malformed(distance_of(record)):
            self.counters[CNT_CAND_MALFORMED] += 1
            return False
        if not self.present(ray_id):
            self.counters[CNT_ABSENT_SLICE] += 1
            return False
        return True

    def port_ray_op(self, ray_id):
        if not self.present(ray_id):
            self.counters[CNT_ABSENT_SLICE] += 1
            return False
        return True

    def port_result(self, ray_id, kind):
        self.counters[CNT_RESULT_TAKEN] += 1
        if kind == KIND_INVALID:
            self.counters[CNT_RESULT_INVALID] += 1
            return False
        if not self.present(ray_id):
            self.counters[CNT_ABSENT_SLICE] += 1
            return False
        return True

    # input queue entries
    def can_take(self, ray_id, op):
        ray = self.ray(ray_id)
        if op != "C" or not ray.open or ray.terminated:
            return True
        return ray.free_slots() > 0

    def open(self, ray_id, tmax):
        ray = self.ray(ray_id)
        if ray.open or tmax_malformed(tmax):
            self.event(EV_RAY_OP_DROP)
            return
        ray.open = True
        ray.reset_life(tmax)

    def candidate(self, ray_id, record):
        ray = self.ray(ray_id)
        if not ray.open or ray.terminated:
            self.event(EV_CAND_CLOSED)
            return None
        assert ray.free_slots() > 0
        if magnitude(distance_of(record)) >= ray.effective_bound():
            self.event(EV_CULL)
            return None
        slot = min(s for s in range(SLOTS) if s not in ray.entries)
        entry = Entry(slot, record, ray.sequence)
        ray.sequence += 1
        ray.entries[slot] = entry
        self.event(EV_INSERT)
        return slot

    def finish(self, ray_id):
        ray = self.ray(ray_id)
        if not ray.open or ray.terminated or ray.finished:
            self.event(EV_RAY_OP_DROP)
            return
        ray.finished = True
        self.try_commit(ray_id)

    # offers and their outcomes
    def offer(self, ray_id):
        ray = self.ray(ray_id)
        if not ray.open or ray.offer is not None:
            return None
        queued = [e for e in ray.live_entries() if e.state == "queued"]
        if not queued:
            return None
        entry = queued[0]
        entry.state = "offered"
        ray.offer = entry.slot
        return entry.slot

    def issue(self, ray_id, slot):
        """The batch former dispatches the outstanding offer."""
        ray = self.ray(ray_id)
        entry = ray.entries[slot]
        assert ray.offer == slot and entry.state == "offered"
        entry.state = "dispatched"
        ray.offer = None
        self.counters[CNT_DISPATCHED] += 1

    def issue_dropped(self, ray_id, slot):
        self.op_pruned = False
        self.issue_dropped_op(ray_id, slot)
        self.end_op()

    def issue_dropped_op(self, ray_id, slot):
        ray = self.ray(ray_id)
        entry = ray.entries[slot]
        assert ray.offer == slot and entry.state == "offered"
        ray.offer = None
        self.counters[CNT_ISSUE_DROPPED] += 1
        if entry.pruned:
            self.free(ray, slot)
        else:
            entry.state = "queued"
        self.resolve(ray_id)

    # results
    def result(self, ray_id, slot, kind):
        self.op_pruned = False
        self.result_op(ray_id, slot, kind)
        self.end_op()

    def end_op(self):
        # one prune event for an op that pruned at least one entry
        if self.op_pruned:
            self.event(EV_PRUNE)
        self.op_pruned = False

    def result_op(self, ray_id, slot, kind):
        ray = self.ray(ray_id)
        entry = ray.entries.get(slot) if ray.open else None
        if entry is None or entry.state not in ("offered", "dispatched") or (
                entry.state == "offered" and ray.offer != slot):
            self.event(EV_RESULT_DROP)
            return
        if entry.state == "offered":
            entry.state = "dispatched"
            ray.offer = None
        if entry.pruned:
            self.free(ray, slot)
            self.resolve(ray_id)
            return
        if kind == KIND_IGNORE or magnitude(distance_of(entry.record)) >= magnitude(ray.bound):
            self.free(ray, slot)
            self.resolve(ray_id)
            return
        entry.terminate = (kind == KIND_TERMINATE)
        for other in list(ray.entries.values()):
            if other is entry or not other.live() or other.order < entry.order:
                continue
            self.prune(ray, other)
        entry.state = "held"
        self.resolve(ray_id)

    def prune(self, ray, entry):
        self.op_pruned = True
        if entry.state in ("queued", "held"):
            self.free(ray, entry.slot)
        else:
            entry.pruned = True

    def free(self, ray, slot):
        del ray.entries[slot]

    def resolve(self, ray_id):
        ray = self.ray(ray_id)
        live = ray.live_entries()
        if live and live[0].state == "held":
            entry = live[0]
            if ray.committed is not None:
                self.free(ray, ray.committed)
            entry.state = "committed"
            self.event(EV_ACCEPT)
            ray.committed = entry.slot
            ray.bound = distance_of(entry.record)
            if entry.terminate:
                ray.terminated = True
                for other in list(ray.entries.values()):
                    if other is not entry and other.live():
                        self.prune(ray, other)
        self.try_commit(ray_id)

    def try_commit(self, ray_id):
        ray = self.ray(ray_id)
        if not ray.open:
            return None
        busy = [e for e in ray.entries.values() if e.state != "committed"]
        if ray.terminated:
            busy = [e for e in busy if e.state in ("offered", "dispatched")]
        if busy or not (ray.finished or ray.terminated):
            return None
        if ray.committed is None:
            record = DIST_INFINITY
        else:
            record = ray.entries[ray.committed].record
        ray.open = False
        ray.entries = {}
        ray.offer = None
        self.event(EV_COMMIT)
        self.commits.append((ray_id, record))
        return record


# -----------------------------------------------------------------------------
# Random schedules of one ray life
# -----------------------------------------------------------------------------
def run_life(ops, rng, ray_id=0, model=None):
    """Play one ray's port operations against the model in a random legal order.

    ops is a list of ("O", tmax), ("C", record), ("F",) in port order. Offers, batch
    former outcomes, shader results and notifications interleave at random with the
    inputs. An op ("D",) waits until no offer, outcome or result is left and nothing
    is queued. Returns the model and the commits it made.
    """
    model = model or Model()
    pending = list(ops)
    offered = None
    in_flight = []
    steps = 0
    while True:
        steps += 1
        assert steps < 100000, "life does not finish"
        ray = model.ray(ray_id)
        actions = []
        queued = any(e.state == "queued" and e.live() for e in ray.entries.values())
        if pending and pending[0][0] == "D":
            if offered is None and not in_flight and not (ray.open and queued):
                actions.append("input")
        elif pending and (not model.present(ray_id) or model.can_take(ray_id, pending[0][0])):
            actions.append("input")
        if offered is None and ray.open and ray.offer is None and any(
                e.state == "queued" and e.live() for e in ray.entries.values()):
            actions.append("offer")
        if offered is not None:
            actions.append("outcome")
        if in_flight:
            actions.append("result")
        if not actions:
            break
        action = rng.choice(actions)
        if action == "input":
            op = pending.pop(0)
            if op[0] == "D":
                pass
            elif op[0] == "C":
                if model.port_candidate(ray_id, op[1]):
                    model.candidate(ray_id, op[1])
            elif not model.port_ray_op(ray_id):
                pass
            elif op[0] == "O":
                model.open(ray_id, op[1])
            else:
                model.finish(ray_id)
        elif action == "offer":
            offered = model.offer(ray_id)
        elif action == "outcome":
            entry = ray.entries.get(offered)
            cancelled = entry is not None and entry.pruned
            # a cancel can lose the race against the last issue stage
            if ray.offer != offered:
                offered = None
            elif cancelled and rng.random() < 0.5:
                model.issue_dropped(ray_id, offered)
                offered = None
            else:
                record = entry.record
                model.issue(ray_id, offered)
                in_flight.append((offered, (record >> 48) & 3))
                offered = None
        else:
            slot, kind = in_flight.pop(rng.randrange(len(in_flight)))
            if model.port_result(ray_id, kind):
                model.result(ray_id, slot, kind)
    return model
