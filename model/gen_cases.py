#!/usr/bin/env python3
# =============================================================================
# gen_cases.py  Scenario files for the top-level testbench
# =============================================================================

import argparse
import random
import os
import sys

import ahq_model as m
from scenario import Scenario, fp, ray_id

IGNORE = m.KIND_IGNORE
ACCEPT = m.KIND_ACCEPT
TERMINATE = m.KIND_TERMINATE
INF = m.DIST_INFINITY
SLOTS = m.SLOTS

CONFIG = 0x004
CNT_ISSUE_DROPPED = m.CNT_ISSUE_DROPPED

# Slices built by the top's default parameter; IDs of slices 6 and 7 are absent.
SLICES = 6

# Local ray 127 of every slice is never opened, so results aimed at it are
# always for a closed ray.
USABLE_LOCAL = 127


def all_rays(slices=SLICES, every=False):
    """Ray IDs spread over the slices; every=True adds local ray 127, for runs that send no
    results to closed rays."""
    locals_used = 128 if every else USABLE_LOCAL
    return [ray_id(s, local) for local in range(locals_used) for s in range(slices)]


# -----------------------------------------------------------------------------
# Life builders
# -----------------------------------------------------------------------------
def simple_life(sc, ray, specs, tmax=INF, finish=True, key=None, schedules=24):
    """specs: list of (distance as float or raw bits, kind[, shader latency])."""
    life = sc.new_life()
    ops = [("O", tmax)]
    for index, spec in enumerate(specs):
        distance, kind = spec[0], spec[1]
        latency = spec[2] if len(spec) > 2 else None
        bits = distance if isinstance(distance, int) else fp(distance)
        ops.append(sc.candidate(life, index, bits, kind, key, latency))
    if finish:
        ops.append(("F",))
    return sc.life(ray, ops, life, schedules)


def terminate_safe(specs):
    """No candidate after a terminate may be nearer and decide accept or terminate."""
    for j, (dj, kj) in enumerate(specs):
        if kj != TERMINATE:
            continue
        for di, ki in specs[j + 1:]:
            if ki in (ACCEPT, TERMINATE) and di < dj:
                return False
    return True


def random_specs(rng, count, p_accept, p_terminate, levels):
    while True:
        specs = []
        for _ in range(count):
            distance = float(rng.randrange(1, levels + 1))
            roll = rng.random()
            kind = TERMINATE if roll < p_terminate else ACCEPT if roll < p_terminate + p_accept else IGNORE
            specs.append((distance, kind))
        if terminate_safe(specs):
            return specs


def random_life(sc, rng, ray, max_count=12, p_accept=0.25, p_terminate=0.0, levels=16,
                p_malformed=0.0, p_extra=0.0):
    count = rng.randrange(0, max_count + 1)
    specs = random_specs(rng, count, p_accept, p_terminate, levels)
    roll = rng.random()
    if roll < 0.15:
        tmax = fp(float(rng.randrange(1, levels + 1)))
    elif roll < 0.2:
        tmax = fp(0.0)
    else:
        tmax = INF if rng.random() < 0.5 else fp(1000.0)
    life = sc.new_life()
    ops = [("O", tmax)]
    index = 0
    for distance, kind in specs:
        if rng.random() < p_malformed:
            bad = rng.choice([0x80000000, fp(-1.0), 0x7FC00000, INF, 0xFF800000, 0xFFC00001])
            ops.append(sc.candidate(life, index, bad, ACCEPT))
            index += 1
        ops.append(sc.candidate(life, index, fp(distance), kind))
        index += 1
    if rng.random() < p_extra:
        ops.insert(1, ("O", fp(0.5)))
    ops.append(("F",))
    if rng.random() < p_extra:
        ops.append(("F",))
    return sc.life(ray, ops, life)


# -----------------------------------------------------------------------------
# Sweeps over every local ray
# -----------------------------------------------------------------------------
# The per-ray flops and decodes are alike in every slice, so a sweep needs each
# local ray only once and may spread the rays over the slices. Ops are timed with
# ("W", n), n cycles after the start of the block.
LOCAL_BITS = 7
LOCAL_RAYS = 1 << LOCAL_BITS


def spread_ray(local):
    return ray_id(local % SLICES, local)


def neighbor_walks():
    """Closed walks that flip bits 0 to 6 in turn, fourteen steps each.

    Together they take every step from a local ray to a ray one bit away exactly once,
    and no walk comes back to a ray within fourteen steps.
    """
    taken = set()
    walks = []
    for start in range(LOCAL_RAYS):
        if (start, 0) in taken:
            continue
        walk = [start]
        for step in range(2 * LOCAL_BITS - 1):
            walk.append(walk[-1] ^ (1 << (step % LOCAL_BITS)))
        for step, local in enumerate(walk):
            taken.add((local, step % LOCAL_BITS))
        walks.append(walk)
    return walks


def neighbor_triples(apart=6):
    """The walks cut into runs of three rays, each run sharing its last ray with the
    next run of its walk, in an order in which no ray comes back within apart runs.
    Where no run fits, the slot stays empty."""
    runs = []
    for walk in neighbor_walks():
        closed = walk + [walk[0]]
        runs += [closed[2 * k:2 * k + 3] for k in range(LOCAL_BITS)]
    ordered = [runs.pop(0)]
    while runs:
        recent = set(local for run in ordered[-apart:] for local in run)
        for index, run in enumerate(runs):
            if not set(run) & recent:
                ordered.append(runs.pop(index))
                break
        else:
            ordered.append([])
    return ordered


def sweep_finish_chains(sc, first_slice=0, lanes=4, period=32):
    """Finish of every ray four cycles after the finish of a ray one bit away.

    A ray with no candidate is due to commit two cycles after its finish leaves S3,
    which is the cycle after the next ray's finish, so that finish is in S3 while the
    commit is in S2. Each ray is opened two cycles before its finish. A slice has two
    commit credits, so the finishes come in runs of three, and a run starts only when
    both credits of the run before are back. The slices take the runs in turn, on
    their own cycles of the ray port.
    """
    for number, run in enumerate(neighbor_triples()):
        lane = number % lanes
        for step, local in enumerate(run):
            finish_at = 8 + period * (number // lanes) + (period // 2) * (lane // 2) + lane % 2 + 4 * step
            sc.life(ray_id((first_slice + lane) % SLICES, local),
                    [("W", finish_at - 2), ("O", INF), ("W", finish_at), ("F",)], schedules=1)


def sweep_fill_in_turn(sc, turn_cycles=24):
    """Lists filled one ray after another while every other ray stands open and idle.

    Each ray takes eight candidates in eight cycles, so its free-slot count falls to
    one before the last. The first candidate is the nearest and terminates the ray
    when its result returns, which prunes the rest without dispatching them. The rays
    take their turns in rising order in even slices and in falling order in odd ones.
    A turn lasts long enough for a slice to finish the previous ray's ops, so that no
    two turns overlap in its input queue, and the slices fill in pairs within a turn,
    two candidates a cycle.
    """
    start = 8 + SLICES * LOCAL_RAYS
    for slice_index in range(SLICES):
        rising = slice_index % 2 == 0
        order = range(LOCAL_RAYS) if rising else range(LOCAL_RAYS - 1, -1, -1)
        for turn, local in enumerate(order):
            life = sc.new_life()
            fill_at = start + turn_cycles * turn + SLOTS * (slice_index // 2)
            ops = [("W", SLICES * local + slice_index), ("O", INF), ("W", fill_at)]
            for index in range(SLOTS):
                kind = TERMINATE if index == 0 else IGNORE
                ops.append(sc.candidate(life, index, fp(float(index + 1)), kind, key=local % 4))
            ops += [("W", fill_at + SLOTS + slice_index % 2), ("F",)]
            sc.life(ray_id(slice_index, local), ops, life, schedules=2)


def sweep_full_wait(sc, turn_cycles=48):
    """A ninth candidate that waits on a full list, on every ray of every slice.

    The first candidate accepts and prunes the seven behind it, which frees their slots,
    and the ninth is nearer still, so it commits only if it waited for a slot and was
    then inserted. Its slot is free only after the first one's result, long after the
    ninth candidate reaches the queue head. The slices fill in pairs within a turn, so
    the rays of different slices wait at the same time.
    """
    start = 8 + SLICES * LOCAL_RAYS
    for slice_index in range(SLICES):
        for local in range(LOCAL_RAYS):
            life = sc.new_life()
            fill_at = start + turn_cycles * local + (SLOTS + 1) * (slice_index // 2)
            ops = [("W", SLICES * local + slice_index), ("O", INF), ("W", fill_at),
                   sc.candidate(life, 0, fp(1.0), ACCEPT, key=local % 4, latency=10)]
            for index in range(1, SLOTS):
                ops.append(sc.candidate(life, index, fp(float(index + 1)), IGNORE, key=local % 4))
            ops.append(sc.candidate(life, SLOTS, fp(0.5), ACCEPT, key=local % 4, latency=2))
            ops += [("W", fill_at + SLOTS + 1 + slice_index % 2), ("F",)]
            sc.life(ray_id(slice_index, local), ops, life, schedules=2)


def sweep_slots_on_notes(sc):
    """Eight entries on every local ray, each offered on the outcome notification of the
    one before, with no result returned until all have been dispatched."""
    for local in range(LOCAL_RAYS):
        life = sc.new_life()
        ops = [("O", INF)]
        for index in range(SLOTS):
            ops.append(sc.candidate(life, index, fp(float(index + 1)), IGNORE, key=index))
        ops.append(("F",))
        sc.life(spread_ray(local), ops, life, schedules=2)
    return LOCAL_RAYS * SLOTS


def sweep_drops(sc):
    """A dropped notification on every local ray.

    The nearer entry accepts and prunes the farther one while that waits in a batch of
    fifteen, so the batch former drops it.
    """
    for local in range(LOCAL_RAYS):
        life = sc.new_life()
        ops = [("O", INF), sc.candidate(life, 0, fp(1.0), ACCEPT, key=0x7000 + local // 16),
               sc.candidate(life, 1, fp(2.0), IGNORE, key=0x7100 + local // 15), ("F",)]
        sc.life(spread_ray(local), ops, life, schedules=2, dispatches=1)


def sweep_reopens(sc):
    """Every local ray reopened with its nearer entry in the slot of the drop before, so
    that the entry is offered there and the finish reaches the ray before its outcome."""
    for local in range(LOCAL_RAYS):
        life = sc.new_life()
        ops = [("O", INF), sc.candidate(life, 0, fp(3.0), IGNORE, key=local % 4),
               sc.candidate(life, 1, fp(2.0), IGNORE, key=local % 4), ("F",)]
        sc.life(spread_ray(local), ops, life, schedules=2)


def sweep_offer_neighbors(sc, slot_cycles=12):
    """An offer of one ray in S1 while the candidate of a ray one bit away is in S3.

    The second ray takes a single terminating candidate and no finish, so only its
    own offer can end it. Its candidate enters S0 two cycles before the first ray's
    offer op, which takes the first idle S0 cycle once that ray's candidate has
    reached S3. Every bit, both directions and three offsets around that cycle are
    swept on every slice, one pair at a time.
    """
    used = [set() for _ in range(SLICES)]
    number = 0
    for bit in range(LOCAL_BITS):
        for second_bit in (1, 0):
            for offset in (1, 2, 3):
                for slice_index in range(SLICES):
                    first = next(local for local in range(USABLE_LOCAL)
                                 if (local >> bit) & 1 != second_bit and local not in used[slice_index]
                                 and local ^ (1 << bit) not in used[slice_index]
                                 and local ^ (1 << bit) < USABLE_LOCAL)
                    second = first ^ (1 << bit)
                    used[slice_index] |= {first, second}
                    start = 8 + slot_cycles * number
                    number += 1
                    life = sc.new_life()
                    sc.life(ray_id(slice_index, first),
                            [("W", start), ("O", INF), sc.candidate(life, 0, fp(1.0), IGNORE, key=1),
                             ("W", start + 80), ("F",)], life, schedules=2)
                    life = sc.new_life()
                    sc.life(ray_id(slice_index, second),
                            [("W", start + 1), ("O", INF), ("W", start + 1 + offset),
                             sc.candidate(life, 0, fp(1.0), TERMINATE, key=2)], life, schedules=2)


def cancel_beside_other_slices(sc, canceller, local, offset, latency=12):
    """A cancel from one slice while the rays with the same local ID in the other slices
    pass the last issue stage.

    The canceller's nearer entry accepts and prunes the farther one, which waits in a
    batch of its own for the timeout, so the cancel always drops it. The other rays
    take one candidate each, at the given offset from the start of the block, and
    their entries reach the last issue stage within a few cycles of each other. Only
    the canceller's entry may be dropped.
    """
    life = sc.new_life()
    sc.life(ray_id(canceller, local),
            [("O", INF), sc.candidate(life, 0, fp(1.0), ACCEPT, key=0x6100, latency=latency),
             sc.candidate(life, 1, fp(2.0), IGNORE, key=0x6200), ("F",)], life, schedules=2, dispatches=1)
    for other in range(SLICES):
        if other == canceller:
            continue
        life = sc.new_life()
        sc.life(ray_id(other, local),
                [("O", INF), ("W", offset), sc.candidate(life, 0, fp(1.0), IGNORE, key=0x6300 + other),
                 ("F",)], life, schedules=2)


# An idle candidate is dispatched 29 cycles after it is taken at a timeout of 1 (timeout probe
# of the apb run). Behind a stream it can also wait for a station cycle, 16 entries of its slice
# (Bytownite-AHQ interface, section 7.2.1) and twelve input-queue ops before its offer, which S0
# counts only while the offer is ready, every second cycle for a single ray. That is 70 cycles
# in all, and ten are kept as margin.
OFFER_STREAM_BOUND = 80


def offer_behind_stream(sc, stream_ray, single_ray, per_row, rows=3000, start=64, row_of_single=200):
    """A stream of candidates that ray stream_ray culls, one row for each cycle, and a single
    candidate of ray single_ray in row row_of_single, on the same slice.

    The stream keeps the input queue of the slice from emptying, so the single candidate's
    offer must go ahead of the queue head. With two candidates in a row the slice takes one
    a cycle, so the row of the single candidate is timed at two cycles a row.
    """
    rng = sc.rng
    stream = sc.new_life()
    ops = [("O", fp(1.0)), ("W", start)]
    for index in range(per_row * rows - 1):
        if per_row == 1 and index == row_of_single:
            ops.append(("W", start + row_of_single + 1))
        ops.append(sc.candidate(stream, index, fp(rng.uniform(1.0, 100.0)), IGNORE))
    ops.append(("F",))
    sc.life(stream_ray, ops, stream, schedules=1)
    single = sc.new_life()
    sc.life(single_ray, [("O", INF), ("W", start + per_row * row_of_single),
                         sc.candidate(single, 0, fp(5.0), IGNORE, key=2), ("F",)], single, schedules=4)
    return stream, single


def commit_behind_reopens(sc, slice_index, waiting_local, lows, lives):
    """A due commit of a high ray while low rays of its slice commit and reopen.

    The low rays have no candidates, so each finish makes a commit due, and each
    takes its next open as soon as its commit has been taken. Their commits come
    faster than the slice's two commit credits return, so several are always due.
    """
    sc.life(ray_id(slice_index, waiting_local), [("W", 40), ("O", INF), ("W", 44), ("F",)], schedules=1)
    for _ in range(lives):
        for local in range(lows):
            sc.life(ray_id(slice_index, local), [("O", INF), ("F",)], schedules=1)


def open_behind_commit(sc, ray, open_at, finish_at, first_specs, second_specs, second_tmax=INF):
    """Two lives of one ray, the second opened in the cycle after the first one's finish.

    The first life's results are all back before its finish, so its commit is due at the
    finish, and the open must wait in the slice until that commit has left and then
    open the ray. The model plays both lives on one ray to give both commits.
    """
    first = sc.new_life()
    first_cands = [sc.candidate(first, index, fp(distance), kind, latency=latency)
                   for index, (distance, kind, latency) in enumerate(first_specs)]
    second = sc.new_life()
    second_cands = [sc.candidate(second, index, fp(distance), kind, latency=latency)
                    for index, (distance, kind, latency) in enumerate(second_specs)]
    first_ops = [("O", INF)] + first_cands + [("F",)]
    second_ops = [("O", second_tmax)] + second_cands + [("F",)]

    rng = random.Random(sc.rng.getrandbits(32))
    for _ in range(8):
        alone = [m.run_life(ops, rng, ray, m.Model(SLICES)).commits for ops in (first_ops, second_ops)]
        model = m.run_life(first_ops[:-1] + [("D",)] + first_ops[-1:] + second_ops, rng, ray, m.Model(SLICES))
        if model.commits != alone[0] + alone[1] or model.counters[m.CNT_SLICE_BASE + m.EV_RAY_OP_DROP]:
            raise ValueError("%s: ray %d is not opened again behind its commit" % (sc.name, ray))

    sc.life(ray, [("W", open_at)] + first_ops[:-1] + [("W", finish_at)] + first_ops[-1:], first)
    sc.life(ray, [("W", finish_at)] + second_ops[:-1] + [("W", finish_at + 3)] + second_ops[-1:], second)


def reopen_behind_second_finish(sc, ray, finish_at, gap, second_specs):
    """A finish that makes the commit due, a second finish gap cycles later, then the next open.

    The second finish is dropped and counted. With a gap of three cycles it is in S3
    while the commit is in S1, and the open waits behind both for the commit to leave.
    """
    first = sc.new_life()
    first_ops = [("O", INF), ("F",), ("F",)]
    second = sc.new_life()
    second_cands = [sc.candidate(second, index, fp(distance), kind, latency=latency)
                    for index, (distance, kind, latency) in enumerate(second_specs)]
    second_ops = [("O", INF)] + second_cands + [("F",)]

    rng = random.Random(sc.rng.getrandbits(32))
    for _ in range(8):
        alone = [m.run_life(ops, rng, ray, m.Model(SLICES)).commits for ops in (first_ops, second_ops)]
        model = m.run_life(first_ops + [("D",)] + second_ops, rng, ray, m.Model(SLICES))
        if model.commits != alone[0] + alone[1] or model.counters[m.CNT_SLICE_BASE + m.EV_RAY_OP_DROP] != 1:
            raise ValueError("%s: ray %d is not opened again behind its commit" % (sc.name, ray))

    sc.life(ray, [("W", 8), first_ops[0], ("W", finish_at), first_ops[1], ("W", finish_at + gap), first_ops[2]],
            first)
    sc.life(ray, second_ops, second)


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
def sustained_dispatch(sc, rays, keys, timeout=16):
    rng = sc.rng
    sc.command("apb_write", CONFIG, timeout, 0)
    sc.set("measure_dispatch", 10000)
    sc.set("lat_min", 4)
    sc.set("lat_max", 40)
    sc.set("active", 1024)
    for n in range(1600):
        ray = rays[n % len(rays)]
        specs = [(float(rng.randrange(1, 1000)), IGNORE) for _ in range(9)]
        farthest = max(range(9), key=lambda i: (specs[i][0], i))
        specs[farthest] = (specs[farthest][0], ACCEPT)
        simple_life(sc, ray, specs, key=rng.randrange(keys), tmax=fp(2000.0), schedules=4)
    sc.run()
    sc.set("measure_dispatch", 0)
    sc.check_counters()


def gen_workload(path, seed, slices=SLICES):
    sc = Scenario("workload" if slices == SLICES else "slices%d" % slices, seed, slices=slices)
    rng = sc.rng
    rays = all_rays(slices)

    sc.comment("ingress burst: distinct rays, eight candidates each, nearest accepts")
    # the four-slice build reports the dispatch figure alone (design review R6)
    sc.set("active", 512)
    if slices == SLICES:
        sc.set("measure_ingress", 2000)
    burst_lives = min(520, len(rays))
    for n in range(burst_lives):
        ray = rays[n]
        specs = [(float(rng.randrange(2, 200)), IGNORE) for _ in range(8)]
        nearest = min(range(8), key=lambda i: specs[i][0])
        specs[nearest] = (specs[nearest][0], ACCEPT)
        simple_life(sc, ray, specs, key=rng.randrange(8), schedules=4)
    sc.run()
    sc.set("measure_ingress", 0)
    sc.check_counters()

    sc.comment("sustained dispatch: nine candidates a ray, so a list is full only briefly")
    # A full list holds the south ports for every slice (rule 4), so nine candidates a
    # ray, two keys and a batch timeout of 16 keep the ports loaded without long stalls.
    sustained_dispatch(sc, rays, keys=2)

    sc.comment("result burst: results held until 1000 are pending, then both lanes")
    sc.set("hold", 1000)
    if slices == SLICES:
        sc.set("measure_result", 400)
    for n in range(140):
        ray = rays[(n * 7) % len(rays)]
        specs = [(float(rng.randrange(1, 100)), IGNORE) for _ in range(8)]
        simple_life(sc, ray, specs, key=rng.randrange(8))
    sc.run()
    sc.set("hold", 0)
    sc.set("measure_result", 0)
    sc.check_counters()

    if slices < 8:
        sc.comment("absent slices: every operation and result is dropped and counted")
        sc.set("junk_absent", 1)
        for n in range(8):
            ray = ray_id(slices + n % (8 - slices), n)
            simple_life(sc, ray, [(1.0, ACCEPT), (0x7FC00000, ACCEPT), (2.0, IGNORE)])
        sc.run()
        sc.set("junk_absent", 0)
        sc.check_counters()
    sc.write(path)


def gen_keys(path, seed, keys=256):
    """The sustained dispatch of the workload with keys drawn from many values, at three timeouts.

    Each phase starts the stimulus and the testbench's schedule again from the seed, so
    its rate stays within a few per 1,000 of that of a run of its own at the same timeout.
    """
    sc = Scenario("keys%d" % keys, seed)
    for timeout in (16, 64, 256):
        sc.comment("sustained dispatch: as in the workload, with %d hit-group keys and a timeout of %d"
                   % (keys, timeout))
        sc.rng = random.Random(seed)
        sc.command("restart_schedule")
        sc.command("dispatch_figure", "dispatch_rate_keys%d_t%d" % (keys, timeout), 950)
        sustained_dispatch(sc, all_rays(), keys, timeout)

    sc.comment("sustained dispatch with a key for every candidate, the timeout lowered from 64 to 8 in mid-traffic")
    timeout_lowered(sc, all_rays())
    sc.write(path)


# A record of a new key is dispatched no later than 28 + T cycles after its
# candidate is taken, idle (timeout probe of the apb run), where T is the
# timeout when its batch opened, at most 64 here. Under load the offer can also
# wait for 70 - 29 = 41 cycles in its slice (OFFER_STREAM_BOUND) and behind the
# 4 offers of each of the 6 landing buffers. Its batch then closes behind at
# most the 23 other open batches, one per cycle, and issues behind at most 8
# closed one-record batches and the 4-entry dispatch queue.
LOWERED_WAIT_BOUND = 28 + 64 + 41 + 6 * 4 + 23 + 8 + 4


def timeout_lowered(sc, rays, before=64, after=8, change_at=3000, per_ray=12, period=775):
    """Candidates at a steady rate just under one a cycle, each with a key of its own, and
    CONFIG.TIMEOUT lowered in mid-traffic.

    Every ray takes one candidate each period, in turn, so nearly every cycle opens a batch
    and a ray rarely holds more than one entry. The finishes follow in a period of their
    own, so that no commit competes with an offer. At the long timeout 24 batches stay
    open and each new key displaces the oldest. Once the batches opened at the short
    timeout fall due, one in nearly every cycle, none is displaced, and the batches still
    open from before the change fall due among them.
    """
    rng = sc.rng
    sc.command("apb_write", CONFIG, before, 0)
    sc.set("lat_min", 4)
    sc.set("lat_max", 40)
    sc.set("active", 1024)
    sc.set("config_at", change_at)
    sc.set("config_value", after)
    sc.set("dispatch_wait_max", LOWERED_WAIT_BOUND)
    key = 0x1000
    for turn, ray in enumerate(rays):
        distances = rng.sample(range(1, 1000), per_ray)
        farthest = max(distances)
        life = sc.new_life()
        ops = [("W", 8 + turn), ("O", fp(2000.0))]
        for index, distance in enumerate(distances):
            kind = ACCEPT if distance == farthest else IGNORE
            ops.append(("W", 16 + turn + index * period))
            ops.append(sc.candidate(life, index, fp(float(distance)), kind, key=key))
            key += 1
        ops.append(("W", 16 + turn + per_ray * period))
        ops.append(("F",))
        sc.life(ray, ops, life, schedules=4)
    sc.run()
    sc.set("config_at", 0)
    sc.set("dispatch_wait_max", 0)
    sc.check_counters()
    sc.command("apb_read", CONFIG, after, 0)


def many_keys_life(sc, rng, ray, keys, nearest_first):
    """A life whose candidates each take a key of their own from many values.

    Nearest-first arrival makes each accept or terminate meet the ray's next entry
    while it waits in a batch, so the slice cancels it there.
    """
    count = rng.randrange(2, 10)
    specs = random_specs(rng, count, 0.35, 0.06, 64)
    if nearest_first:
        specs.sort(key=lambda spec: spec[0])
        if not terminate_safe(specs):
            specs = [(distance, ACCEPT if kind == TERMINATE else kind) for distance, kind in specs]
    life = sc.new_life()
    ops = [("O", fp(1000.0))]
    for index, (distance, kind) in enumerate(specs):
        ops.append(sc.candidate(life, index, fp(distance), kind, key=rng.randrange(keys)))
    ops.append(("F",))
    return sc.life(ray, ops, life, schedules=8)


def gen_keys_stress(path, seed, keys=256):
    """Batch closing under many keys with cancels and dispatch back-pressure."""
    sc = Scenario("keys%d_stress" % keys, seed)
    rng = sc.rng
    rays = all_rays()
    sc.set("active", 256)
    sc.set("lat_min", 4)
    sc.set("lat_max", 60)

    # Every block keeps more keys waiting than there are batches. A block with
    # dispatch_ready held low lets closed batches pile up until no batch is free.
    blocks = (
        (256, 70, 1200, 1500, 5, "timeout 256, dispatch_ready low for 1500 cycles"),
        (40, 85, 600, 800, 5, "timeout 40, so that timeouts meet displacements"),
        (256, 100, 0, 0, 10, "timeout 256, dispatch_ready high, quiet windows for rule 10"),
    )
    for timeout, ready_pct, low_start, low_length, hush_pct, text in blocks:
        sc.comment("many keys: " + text)
        sc.command("apb_write", CONFIG, timeout, 0)
        sc.set("dr_pct", ready_pct)
        sc.set("dr_low_start", low_start)
        sc.set("dr_low_len", low_length)
        sc.set("hush_pct", hush_pct)
        sc.command("mark", CNT_ISSUE_DROPPED)
        for n in range(500):
            many_keys_life(sc, rng, rays[rng.randrange(len(rays))], keys, n % 4 != 0)
        sc.run()
        # entries cancelled in their batches are dropped, and a block that cancels none
        # has missed its purpose
        sc.command("delta_min", CNT_ISSUE_DROPPED, 20)
        sc.check_counters()
    sc.write(path)


def gen_keys_reset(path, seed, keys=256):
    """Core resets in mid-traffic while many keys wait in the batch former."""
    sc = Scenario("keys%d_reset" % keys, seed)
    rng = sc.rng
    rays = all_rays()
    sc.set("active", 256)
    sc.set("lat_min", 4)
    sc.set("lat_max", 60)

    # the second reset falls while dispatch_ready has been low for 300 cycles
    for reset_at, ready_pct, low_start in ((900, 100, 0), (1100, 80, 800)):
        sc.comment("core reset after %d cycles of many-keys traffic at a timeout of 256" % reset_at)
        sc.command("apb_write", CONFIG, 256, 0)
        sc.set("dr_pct", ready_pct)
        sc.set("dr_low_start", low_start)
        sc.set("dr_low_len", 1000 if low_start else 0)
        sc.set("reset_kind", 1)
        sc.set("reset_at", reset_at)
        for n in range(400):
            many_keys_life(sc, rng, rays[rng.randrange(len(rays))], keys, True)
        sc.run()
        sc.set("reset_kind", 0)
        sc.set("dr_low_len", 0)
        sc.counters = [0] * m.COUNTERS

        sc.comment("traffic from the first cycle after the reset, at the reset timeout of 64")
        for n in range(150):
            many_keys_life(sc, rng, rays[rng.randrange(len(rays))], keys, True)
        sc.run()
        sc.check_counters()
        sc.command("apb_read", CONFIG, 64, 0)

    sc.comment("many keys at a timeout of 256 after both resets")
    sc.command("apb_write", CONFIG, 256, 0)
    sc.set("dr_pct", 100)
    for n in range(300):
        many_keys_life(sc, rng, rays[rng.randrange(len(rays))], keys, True)
    sc.run()
    sc.command("expect_stale", 1)
    sc.check_counters()
    sc.write(path)


def gen_reopen_finish(path, seed):
    """Two lives of one ray, the open of the second behind a repeated finish of the first."""
    sc = Scenario("reopen_finish", seed)
    sc.command("apb_write", CONFIG, 4, 0)
    sc.set("early_open", 1)
    sc.set("per_life", 2)
    sc.set("lat_min", 2)
    sc.set("lat_max", 2)

    # The first life has no candidate, so its finish makes the commit due at once. The
    # gaps of 1 to 6 cycles include the one that puts the second finish in S3 in the
    # cycle in which the commit is in S1, whatever the path from the ports.
    sc.comment("second finish 1 to 6 cycles behind the first, then the next open, every slice")
    for slice_index in range(SLICES):
        for gap in range(1, 7):
            reopen_behind_second_finish(sc, ray_id(slice_index, 16 * gap + slice_index), 40, gap,
                                        [(1.0, ACCEPT, 2), (2.0, IGNORE, 2)])
            sc.run()
    sc.check_counters()

    sc.comment("the same with the commit ports held for 150 cycles, so that both commits wait in the spine")
    sc.set("cr_low_start", 0)
    sc.set("cr_low_len", 150)
    for slice_index in range(SLICES):
        for gap in (2, 3, 4):
            reopen_behind_second_finish(sc, ray_id(slice_index, 100 + 4 * gap + slice_index % 4), 40, gap,
                                        [(1.0, ACCEPT, 2)])
            sc.run()
    sc.check_counters()
    sc.command("expect_early_opens", SLICES * 9, SLICES * 9, SLICES * 3)
    sc.write(path)


def offer_order_block(sc, slices):
    """Eight rounds of candidates over every open ray, each candidate with a key of its own.

    Two candidates a cycle against one dispatch keep every slice short of landing credits.
    Each record opens a batch of its own and batches close oldest first, so a slice's
    records leave the dispatch port in the order of its offers. The results are held
    until every record has been dispatched, and the finishes wait for them, so no result
    op offers and no commit takes an S0 cycle while the offers are checked.
    """
    rng = sc.rng
    count = rng.randrange(80, 120)
    rays = [ray_id(slice_index, local) for local in range(count) for slice_index in range(slices)]
    sc.comment("rays 0 to %d of %d slices, eight rounds of candidates in a new order each" % (count - 1, slices))
    sc.command("apb_write", CONFIG, 16, 0)
    sc.set("active", 1024)
    sc.set("per_life", 1)
    sc.set("lat_min", 2)
    sc.set("lat_max", 20)
    sc.set("hold", SLOTS * len(rays))
    sc.set("finish_held", 1)

    # opens one a cycle, then 64 idle cycles before the first round
    lives = {}
    ops = {}
    for number, ray in enumerate(rays):
        lives[ray] = sc.new_life()
        ops[ray] = [("W", 8 + number), ("O", INF)]
    first_round = 8 + len(rays) + 64
    round_cycles = (len(rays) + 1) // 2

    key = 0
    for round_index in range(SLOTS):
        order = list(rays)
        rng.shuffle(order)
        for position, ray in enumerate(order):
            distance = fp(float(rng.randrange(1, 1001)))
            ops[ray].append(("W", first_round + round_cycles * round_index + position // 2))
            ops[ray].append(sc.candidate(lives[ray], round_index, distance, IGNORE, key=key))
            key += 1

    for ray in rays:
        sc.life(ray, ops[ray] + [("F",)], lives[ray], schedules=2)
    sc.run()
    sc.command("expect_offer_order")
    sc.check_counters()
    sc.set("hold", 0)
    sc.set("finish_held", 0)


def gen_offer_order(path, seed, slices):
    sc = Scenario("offer_order_slices%d" % slices, seed, slices=slices)
    offer_order_block(sc, slices)
    sc.write(path)


def gen_lists(path, seed):
    sc = Scenario("lists", seed)
    rng = sc.rng

    sc.comment("back-to-back candidates on one ray, both ports")
    sc.set("per_life", 2)
    sc.set("active", 1)
    simple_life(sc, ray_id(4, 3), [(float(8 - i), IGNORE) for i in range(8)])
    simple_life(sc, ray_id(4, 3), [(1.0, ACCEPT), (1.0, ACCEPT), (1.0, IGNORE), (0.5, ACCEPT),
                                   (0.5, IGNORE), (2.0, ACCEPT), (0.25, IGNORE), (0.5, ACCEPT)])
    simple_life(sc, ray_id(4, 4), [(float(i + 1), ACCEPT) for i in range(8)])
    sc.run()
    sc.check_counters()

    sc.comment("both ingress ports on one slice")
    sc.set("per_life", 1)
    sc.set("active", 16)
    for n in range(24):
        specs = random_specs(rng, 8, 0.3, 0.0, 6)
        simple_life(sc, ray_id(3, n), specs)
    sc.run()
    sc.check_counters()

    sc.comment("full lists: candidates wait at the queue head and are never dropped")
    sc.set("dr_low_start", 0)
    sc.set("dr_low_len", 600)
    sc.set("active", 3)
    sc.set("per_life", 2)
    simple_life(sc, ray_id(2, 10), [(float(30 - i), IGNORE) for i in range(24)])
    simple_life(sc, ray_id(2, 11), [(float(i + 1), IGNORE) for i in range(20)])
    simple_life(sc, ray_id(5, 11), [(float(i % 5 + 1), IGNORE) for i in range(12)])
    sc.run()
    sc.check_counters()

    sc.comment("lane stall with a last candidate and its finish in one row")
    sc.set("count_stalled_finish", 1)
    sc.set("dr_low_len", 400)
    sc.set("active", 4)
    simple_life(sc, ray_id(2, 20), [(float(40 - i), IGNORE) for i in range(30)])
    for n in range(16):
        extra = 2 * (n % 4) + 1
        specs = [(float(10 + i), IGNORE) for i in range(extra - 1)] + [(1.0, ACCEPT)]
        simple_life(sc, ray_id(2, 21 + n), specs)
        simple_life(sc, ray_id(SLICES - 1, 21 + n), specs)
    sc.run()
    sc.set("dr_low_len", 0)
    sc.command("expect_stalled_finish", 1)
    sc.check_counters()

    sc.comment("every usable ray twice, the first life over-full, the second short")
    sc.set("count_stalled_finish", 0)
    sc.set("dr_low_len", 0)
    sc.set("per_life", 1)
    sc.set("active", 1024)
    sc.set("lat_min", 2)
    sc.set("lat_max", 12)
    for ray in all_rays(every=True):
        simple_life(sc, ray, [(float(10 - i), IGNORE) for i in range(9)], key=ray % 3, schedules=2)
    for ray in all_rays(every=True):
        simple_life(sc, ray, [(2.0, ACCEPT)], key=ray % 5, schedules=2)
    sc.run()
    sc.check_counters()

    sc.comment("more keys than batches, so the oldest open batch closes")
    sc.set("lat_min", 2)
    sc.set("lat_max", 20)
    for n in range(120):
        simple_life(sc, ray_id(n % SLICES, n // SLICES), [(1.0, IGNORE), (2.0, IGNORE)], key=1000 + n)
    sc.run()
    sc.check_counters()

    sc.comment("eight descending accepts, then a ninth candidate and a finish")
    sc.set("per_life", 1)
    sc.set("active", 1)
    sc.set("gap", 60)
    sc.set("lat_min", 2)
    sc.set("lat_max", 6)
    simple_life(sc, ray_id(1, 5), [(float(9 - i), ACCEPT) for i in range(8)] + [(0.5, ACCEPT)])
    simple_life(sc, ray_id(1, 6), [(float(9 - i), ACCEPT) for i in range(8)] + [(0.5, IGNORE)])
    simple_life(sc, ray_id(1, 7), [(float(9 - i), ACCEPT) for i in range(8)] + [(20.0, ACCEPT)])
    simple_life(sc, ray_id(1, 5), [(float(9 - i), TERMINATE if i == 7 else ACCEPT) for i in range(8)])
    sc.run()
    sc.set("gap", 0)
    sc.check_counters()

    sc.comment("free-slot count of every ray: lists filled in turn while the other rays stand open")
    # A candidate held at the head for a ray with free slots stops the whole run, so a
    # short watchdog ends it.
    sc.command("apb_write", CONFIG, 1, 0)
    sc.set("active", 1024)
    sc.set("per_life", 1)
    sc.set("lat_min", 30)
    sc.set("lat_max", 30)
    sc.set("watchdog", 2000)
    sweep_fill_in_turn(sc)
    sc.run()
    sc.check_counters()

    sc.comment("a ninth candidate waits on a full list, every ray of every slice")
    sweep_full_wait(sc)
    sc.run()
    sc.set("watchdog", 20000)
    sc.check_counters()

    sc.comment("an offer behind a stream of culled candidates on another ray of its slice, one and two ports")
    sc.command("apb_write", CONFIG, 1, 0)
    sc.set("active", 2)
    sc.set("lat_min", 1)
    sc.set("lat_max", 4)
    for per_row in (1, 2):
        sc.set("per_life", per_row)
        stream, single = offer_behind_stream(sc, ray_id(4, 60 + per_row), ray_id(4, 70 + per_row), per_row)
        sc.run()
        sc.command("expect_prompt_dispatch", single, stream, OFFER_STREAM_BOUND)
        sc.check_counters()

    sc.comment("offer order: eight rounds of candidates with a key each, no ray offered twice while another waits")
    offer_order_block(sc, SLICES)
    sc.command("apb_write", CONFIG, 64, 0)
    sc.write(path)


def gen_prune(path, seed):
    sc = Scenario("prune", seed)
    rng = sc.rng
    sc.command("apb_write", CONFIG, 4, 0)

    sc.comment("prune latency sweep on a far pair (slice 0), a near pair (the last slice) and the others")
    sc.set("hush_pct", 100)
    sc.set("active", 1)
    sc.set("per_life", 2)
    for slice_index in range(SLICES):
        edge = slice_index in (0, SLICES - 1)
        for latency in range(1, 15, 1 if edge else 2):
            sc.set("lat_min", latency)
            sc.set("lat_max", latency)
            specs = [(1.0, ACCEPT)] + [(float(2 + i), IGNORE) for i in range(6)]
            life = sc.new_life()
            ops = [("O", INF)]
            for index, (distance, kind) in enumerate(specs):
                ops.append(sc.candidate(life, index, fp(distance), kind, key=1 if index == 0 else 2))
            ops.append(("F",))
            sc.life(ray_id(slice_index, latency), ops, life)
            sc.run()
    sc.command("expect_rule10", 20)
    sc.check_counters()

    sc.comment("offer and accept on one ray in consecutive cycles, every slice")
    sc.command("apb_write", CONFIG, 1, 0)
    for slice_index in range(SLICES):
        for latency in range(1, 12):
            sc.set("lat_min", latency)
            sc.set("lat_max", latency)
            simple_life(sc, ray_id(slice_index, 40 + latency), [(1.0, ACCEPT), (2.0, IGNORE), (3.0, ACCEPT)], key=3)
            sc.run()
    sc.check_counters()

    sc.comment("entries pruned while they wait in an open batch, every slice")
    sc.command("apb_write", CONFIG, 24, 0)
    for slice_index in range(SLICES):
        for latency in range(2, 26, 4):
            sc.set("lat_min", latency)
            sc.set("lat_max", latency)
            specs = [(1.0, ACCEPT), (2.0, IGNORE), (3.0, IGNORE), (4.0, ACCEPT)]
            life = sc.new_life()
            ops = [("O", INF)]
            for index, (distance, kind) in enumerate(specs):
                ops.append(sc.candidate(life, index, fp(distance), kind, key=20 + index))
            ops.append(("F",))
            sc.life(ray_id(slice_index, 80 + latency), ops, life)
            sc.run()
    sc.command("expect_rule10", 100)
    sc.check_counters()

    sc.comment("every ray: an entry cancelled while its batch stays open is dropped, never dispatched")
    # Sixteen accepts share one key and fill their batch at once; each ray's second entry
    # has a key of its own and waits for the 200-cycle timeout. The accepts return after
    # 24 cycles, once every second entry has been offered, and cancel it in its batch.
    sc.command("apb_write", CONFIG, 200, 0)
    sc.set("hush_pct", 0)
    sc.set("active", 16)
    sc.set("per_life", 2)
    sc.set("lat_min", 24)
    sc.set("lat_max", 24)
    rays = all_rays(every=True)
    groups = (len(rays) + 15) // 16
    for group in range(groups):
        for n in range(16):
            ray = rays[(group * 16 + n) % len(rays)]
            life = sc.new_life()
            ops = [("O", INF), sc.candidate(life, 0, fp(1.0), ACCEPT, key=0x7000),
                   sc.candidate(life, 1, fp(2.0), IGNORE, key=0x7100 + n), ("F",)]
            sc.life(ray, ops, life, schedules=2, dispatches=1)
        sc.run()
    sc.command("apb_write", CONFIG, 64, 0)
    sc.check_counters()

    sc.comment("accepts and terminates returning out of distance order, equal distances")
    sc.command("apb_write", CONFIG, 6, 0)
    sc.set("hush_pct", 25)
    sc.set("per_life", 1)
    sc.set("active", 24)
    sc.set("lat_min", 1)
    sc.set("lat_max", 40)
    sc.set("dr_pct", 85)
    rays = all_rays()
    for n in range(90):
        count = rng.randrange(3, 11)
        specs = random_specs(rng, count, 0.45, 0.1 if n % 3 == 0 else 0.0, 3)
        simple_life(sc, rays[(n * 13) % len(rays)], specs)
    sc.run()
    sc.check_counters()

    sc.comment("prune sweep with entries tied with the accept and later in arrival")
    sc.command("apb_write", CONFIG, 4, 0)
    sc.set("hush_pct", 100)
    sc.set("active", 1)
    sc.set("per_life", 2)
    sc.set("dr_pct", 100)
    for slice_index in (0, SLICES - 1):
        for latency in range(1, 15):
            sc.set("lat_min", latency)
            sc.set("lat_max", latency)
            specs = [(1.0, ACCEPT), (1.0, IGNORE), (1.0, ACCEPT), (1.0, IGNORE), (1.5, IGNORE), (1.0, IGNORE)]
            life = sc.new_life()
            ops = [("O", INF)]
            for index, (distance, kind) in enumerate(specs):
                ops.append(sc.candidate(life, index, fp(distance), kind, key=1 if index == 0 else 2))
            ops.append(("F",))
            sc.life(ray_id(slice_index, 20 + latency), ops, life)
            sc.run()
    sc.command("expect_rule10", 40)
    sc.check_counters()

    sc.comment("a cancel from each slice while entries of its local ray ID in the other slices leave the last issue stage")
    # Offsets of 17 to 25 cycles put one of the other entries at the last issue stage
    # in the cycle of the cancel, on every slice, and the sweep keeps a cycle to spare
    # on each side. Each block drops the canceller's entry and nothing else.
    sc.command("apb_write", CONFIG, 40, 0)
    sc.set("hush_pct", 0)
    sc.set("active", 8)
    sc.set("per_life", 1)
    sc.set("lat_min", 4)
    sc.set("lat_max", 4)
    for canceller in range(SLICES):
        for offset in range(16, 27):
            sc.command("mark", CNT_ISSUE_DROPPED)
            cancel_beside_other_slices(sc, canceller, 16 * canceller + offset, offset)
            sc.run()
            sc.command("delta", CNT_ISSUE_DROPPED, 1)
    sc.check_counters()
    sc.write(path)


def gen_terminate(path, seed):
    sc = Scenario("terminate", seed)
    rng = sc.rng

    sc.comment("terminate ends the ray, the ray is reopened")
    sc.set("active", 8)
    for n in range(12):
        ray = ray_id(n % SLICES, 3)
        simple_life(sc, ray, [(5.0, IGNORE), (3.0, TERMINATE), (4.0, ACCEPT), (6.0, IGNORE)])
        simple_life(sc, ray, [(2.0, ACCEPT), (1.0, IGNORE)])
    sc.run()
    sc.check_counters()

    sc.comment("terminate before the finish; later candidates and the finish are dropped")
    sc.set("gap", 50)
    sc.set("active", 4)
    for n in range(4):
        ray = ray_id(2 * n, 9)
        simple_life(sc, ray, [(2.0, TERMINATE), (1.0, IGNORE), (3.0, ACCEPT), (0.5, IGNORE)])
        simple_life(sc, ray, [(2.0, IGNORE), (1.0, TERMINATE)])
    sc.run()
    sc.set("gap", 0)
    sc.check_counters()

    sc.comment("terminate held behind a nearer entry, then ending the ray when that one resolves, every slice")
    sc.set("active", 6)
    sc.set("per_life", 1)
    for slice_index in range(SLICES):
        for slow in (30, 60):
            ray = ray_id(slice_index, 10 + slow // 30)
            specs = [(1.0, IGNORE, slow), (2.0, TERMINATE, 1), (3.0, IGNORE, 1), (2.5, IGNORE, 1)]
            simple_life(sc, ray, specs)
            simple_life(sc, ray, [(0.5, ACCEPT, 2), (0.75, IGNORE, 2)])
            ray = ray_id(slice_index, 13 + slow // 30)
            specs = [(1.0, ACCEPT, slow), (2.0, TERMINATE, 1), (1.5, IGNORE, 1)]
            simple_life(sc, ray, specs)
            # no finish: only the held terminate can end this ray and let it commit
            ray = ray_id(slice_index, 16 + slow // 30)
            simple_life(sc, ray, [(1.0, IGNORE, slow), (2.0, TERMINATE, 1), (3.0, IGNORE, 1)], finish=False)
    sc.run()
    sc.check_counters()

    sc.comment("fast result ahead of its issued notification, reopened at the commit")
    sc.set("lat_min", 1)
    sc.set("lat_max", 1)
    sc.set("active", 8)
    sc.set("per_life", 2)
    for n in range(16):
        ray = ray_id(n % SLICES, 90 + n // SLICES)
        if n % 2 == 0:
            simple_life(sc, ray, [(0.0, TERMINATE)], finish=False)
        else:
            simple_life(sc, ray, [(0.0, IGNORE)])
        simple_life(sc, ray, [(1.0, ACCEPT)])
    sc.run()
    sc.check_counters()

    sc.comment("terminate commit against a candidate taken in the same cycle, then a reopen with nine")
    sc.set("lat_min", 1)
    sc.set("lat_max", 3)
    sc.set("active", 1)
    sc.set("per_life", 1)
    sc.set("dr_pct", 25)
    for n in range(12):
        ray = ray_id(n % SLICES, 100 + n)
        trailing = [(0.5 ** (k + 1), IGNORE) for k in range(2 + n)]
        simple_life(sc, ray, [(1.0, TERMINATE)] + trailing, finish=False)
        simple_life(sc, ray, [(0.1 * (k + 1), IGNORE) for k in range(9)])
    sc.run()
    sc.set("dr_pct", 100)
    sc.check_counters()

    sc.comment("issued notification in the cycle its result is applied: the commit must still leave")
    sc.set("watchdog", 200)
    for delay in range(1, 8):
        sc.set("lat_min", delay)
        sc.set("lat_max", delay)
        for slice_index in (0, SLICES - 1):
            simple_life(sc, ray_id(slice_index, 110 + delay), [(1.0, ACCEPT)])
            sc.run()
    sc.set("watchdog", 20000)
    sc.check_counters()

    sc.comment("cancel timed to the issue cycle, then a reopen must not see a drop")
    sc.command("apb_write", CONFIG, 8, 0)
    sc.set("active", 1)
    sc.set("per_life", 2)
    for latency in range(1, 25):
        sc.set("lat_min", latency)
        sc.set("lat_max", latency)
        ray = ray_id(latency % SLICES, 30 + latency)
        life = sc.new_life()
        sc.life(ray, [("O", INF), sc.candidate(life, 0, fp(1.0), ACCEPT, key=11),
                      sc.candidate(life, 1, fp(2.0), IGNORE, key=12), ("F",)], life)
        sc.run()
        sc.command("mark", CNT_ISSUE_DROPPED)
        simple_life(sc, ray, [(1.0, IGNORE), (2.0, ACCEPT)], key=12)
        sc.run()
        sc.command("delta", CNT_ISSUE_DROPPED, 0)
    sc.check_counters()

    sc.comment("finish of every ray four cycles after the finish of a ray one bit away")
    sc.set("active", 1024)
    sc.set("watchdog", 2000)
    sweep_finish_chains(sc, first_slice=SLICES - 2)
    sc.run()
    sc.set("watchdog", 20000)
    sc.check_counters()

    sc.comment("open in the cycle after the finish, while the commit is still in the slice, every slice")
    # The first lives stand idle for 300 cycles before their finish, so that every result
    # is back and the finish makes the commit due.
    sc.set("early_open", 1)
    sc.set("per_life", 2)
    sc.set("lat_min", 2)
    sc.set("lat_max", 20)
    variants = [
        ([], [(3.0, ACCEPT, 2), (4.0, IGNORE, 2)], INF),
        ([(2.0, ACCEPT, 2)], [], INF),
        ([(2.0, ACCEPT, 2), (1.0, IGNORE, 2)], [(6.0, ACCEPT, 2), (7.0, IGNORE, 2)], fp(10.0)),
    ]
    pairs = len(variants) * SLICES
    for number in range(pairs):
        first_specs, second_specs, tmax = variants[number // SLICES]
        open_behind_commit(sc, ray_id(number % SLICES, 48 + number // SLICES), 8 + 8 * number,
                           308 + 16 * pairs + 8 * number, first_specs, second_specs, tmax)
    sc.run()
    sc.check_counters()

    sc.comment("the same with the commit ports held, so that the opens wait for their commits")
    pairs = 8 * SLICES
    sc.set("cr_low_start", 0)
    sc.set("cr_low_len", 8 * pairs + 200)
    for number in range(pairs):
        open_behind_commit(sc, ray_id(number % SLICES, 56 + number // SLICES), 8 + 8 * number,
                           10 + 8 * number, [], [(1.0, ACCEPT, 2)])
    sc.run()
    sc.set("cr_low_len", 0)
    sc.check_counters()

    sc.comment("an open in the cycle after the finish on every ray of every slice")
    rays = SLICES * LOCAL_RAYS
    for number in range(rays):
        open_behind_commit(sc, ray_id(number % SLICES, number // SLICES), 8 + 6 * number,
                           10 + 6 * number, [], [])
    sc.run()
    sc.set("early_open", 0)
    sc.check_counters()
    # Once a slice's commit credits are used up, its waiting open holds the shared south
    # ready low, so only the first opens of each slice are taken while the ports are held.
    sc.command("expect_early_opens", len(variants) * SLICES + pairs // 2 + rays, len(variants) * SLICES + rays,
               2 * SLICES)

    sc.comment("a due commit of a high ray while sixteen lower rays of its slice commit and reopen")
    # Rule 8 lets a commit leave once it is due, so no other due commit may hold it
    # back for good. The testbench holds every commit here to the commit latency bound.
    sc.set("active", 1024)
    sc.set("per_life", 1)
    commit_behind_reopens(sc, 0, 100, 16, 20)
    sc.run()
    sc.check_counters()
    sc.write(path)


def gen_malformed(path, seed):
    sc = Scenario("malformed", seed)
    rng = sc.rng

    sc.comment("malformed candidates are dropped and counted")
    sc.set("active", 8)
    bad = [0x80000000, fp(-1.0), 0x7FC00000, INF, 0xFF800000, 0x7F800001, 0xFFFFFFFF]
    for n, bits in enumerate(bad):
        simple_life(sc, ray_id(n % SLICES, 50 + n // SLICES), [(2.0, IGNORE), (bits, ACCEPT), (3.0, ACCEPT), (bits, ACCEPT)])
    simple_life(sc, ray_id(1, 51), [(0.0, ACCEPT), (fp(-0.0) if False else 0x80000000, ACCEPT)])
    sc.run()
    sc.check_counters()

    sc.comment("malformed and illegal ray operations")
    simple_life(sc, ray_id(0, 60), [(1.0, ACCEPT)], tmax=fp(-1.0))
    simple_life(sc, ray_id(1, 60), [(1.0, ACCEPT)], tmax=0x7FC00000)
    simple_life(sc, ray_id(2, 60), [(1.0, ACCEPT)], tmax=0x80000000)
    simple_life(sc, ray_id(3, 60), [(1.0, ACCEPT), (1e30, ACCEPT)], tmax=INF)
    simple_life(sc, ray_id(4, 60), [(1.0, ACCEPT)], tmax=fp(0.0))
    simple_life(sc, ray_id(5, 60), [(2.0, ACCEPT), (1.0, IGNORE)], tmax=fp(2.0))
    life = sc.new_life()
    sc.life(ray_id(0, 62), [("O", fp(4.0)), ("O", fp(100.0)),
                            sc.candidate(life, 0, fp(10.0), ACCEPT),
                            sc.candidate(life, 1, fp(3.0), ACCEPT), ("F",), ("F",)], life)
    life = sc.new_life()
    sc.life(ray_id(1, 62), [("F",), ("O", INF), sc.candidate(life, 0, fp(3.0), ACCEPT), ("F",)], life)
    life = sc.new_life()
    sc.life(ray_id(2, 62), [sc.candidate(life, 0, fp(3.0), ACCEPT)], life)
    sc.run()
    sc.check_counters()

    sc.comment("IDs of absent slices: candidates, ray operations and results dropped and counted")
    sc.set("junk_absent", 1)
    for n in range(8 - SLICES):
        absent = ray_id(SLICES + n, 5)
        simple_life(sc, absent, [(1.0, ACCEPT), (0x7FC00000, ACCEPT), (2.0, IGNORE)])
        simple_life(sc, absent, [(1.0, IGNORE)], finish=False)
    simple_life(sc, ray_id(0, 63), [(1.0, ACCEPT)])
    sc.run()
    sc.set("junk_absent", 0)
    sc.check_counters()

    sc.comment("kind 3 and results for closed rays among normal traffic")
    sc.set("junk_pct", 6)
    sc.set("stale_pct", 4)
    sc.set("active", 20)
    rays = all_rays()
    for n in range(60):
        random_life(sc, rng, rays[(n * 29) % len(rays)], p_malformed=0.1, p_extra=0.1)
    sc.run()
    sc.set("junk_pct", 0)
    sc.set("stale_pct", 0)
    sc.check_counters()
    sc.write(path)


def gen_backpressure(path, seed):
    sc = Scenario("backpressure", seed)
    rng = sc.rng
    rays = all_rays()

    sc.comment("dispatch_ready low for 2000 cycles while results keep arriving")
    sc.set("active", 64)
    sc.set("lat_min", 30)
    sc.set("lat_max", 1900)
    sc.set("dr_low_start", 600)
    sc.set("dr_low_len", 2000)
    sc.set("result_wait_max", 200)
    for n in range(140):
        count = rng.randrange(2, 12)
        specs = random_specs(rng, count, 0.3, 0.05, 10)
        simple_life(sc, rays[(n * 5) % len(rays)], specs)
    sc.run()
    sc.set("dr_low_len", 0)
    sc.command("expect_results_while_low", 20)
    sc.check_counters()

    sc.comment("shader latency of one cycle")
    sc.set("lat_min", 1)
    sc.set("lat_max", 1)
    sc.set("active", 32)
    for n in range(80):
        random_life(sc, rng, rays[(n * 11 + 3) % len(rays)], p_terminate=0.05)
    sc.run()
    sc.check_counters()

    sc.comment("offer outcome arriving while a candidate for the same ray is in flight")
    sc.set("active", 1)
    sc.set("per_life", 1)
    sc.command("apb_write", CONFIG, 1, 0)
    for gap in range(0, 14):
        sc.set("gap", gap)
        sc.set("lat_min", 1 + gap % 4)
        sc.set("lat_max", 1 + gap % 4)
        specs = [(float(1 + i), IGNORE) for i in range(7)]
        simple_life(sc, ray_id(gap % SLICES, 70 + gap), specs, key=gap % 3)
        sc.run()
    sc.set("gap", 0)
    sc.check_counters()

    sc.comment("cancel while the offer waits in a landing buffer behind full batches, then a reopen")
    sc.command("apb_write", CONFIG, 2, 0)
    sc.set("active", 64)
    sc.set("lat_min", 100)
    sc.set("lat_max", 100)
    sc.set("dr_low_len", 600)
    for start in (14, 18, 22, 26):
        sc.set("dr_low_start", start)
        ray = ray_id(1, 120 + start // 4)
        life = sc.new_life()
        sc.life(ray, [("O", INF), sc.candidate(life, 0, fp(0.5), ACCEPT, key=150),
                      sc.candidate(life, 1, fp(1.0), IGNORE, key=151), ("F",)], life)
        for n in range(40):
            simple_life(sc, ray_id(n % SLICES, 60 + n // SLICES), [(2.0, IGNORE)], key=200 + n)
        sc.run()
        sc.command("mark", CNT_ISSUE_DROPPED)
        simple_life(sc, ray, [(0.5, IGNORE)], key=151)
        sc.run()
        sc.command("delta", CNT_ISSUE_DROPPED, 0)
    sc.set("dr_low_len", 0)
    sc.check_counters()

    sc.comment("every slot of every ray offered on notifications alone, results held until all are dispatched")
    sc.command("apb_write", CONFIG, 16, 0)
    sc.set("active", 1024)
    sc.set("per_life", 2)
    sc.set("lat_min", 2)
    sc.set("lat_max", 20)
    sc.set("hold", sweep_slots_on_notes(sc))
    sc.run()
    sc.set("hold", 0)
    sc.check_counters()

    sc.comment("every ray: a dropped notification, then a reopen whose first offer waits while its finish arrives")
    # The farther entry is offered on its ray's turn in the slice's offer pick, after the
    # nearer entries of the other rays, up to 98 cycles after the nearer one's outcome.
    # Accepts return 200 cycles after dispatch and batches stay open for 1,000, so every
    # farther entry is cancelled in its batch and dropped.
    sc.command("apb_write", CONFIG, 1000, 0)
    sc.set("lat_min", 200)
    sc.set("lat_max", 200)
    sc.command("mark", CNT_ISSUE_DROPPED)
    sweep_drops(sc)
    sc.run()
    sc.command("delta", CNT_ISSUE_DROPPED, LOCAL_RAYS)
    sc.check_counters()
    # dispatch_ready stays low while the reopened rays take their ops, so that no
    # outcome reaches a ray before its finish
    sc.command("apb_write", CONFIG, 16, 0)
    sc.set("dr_low_start", 0)
    sc.set("dr_low_len", 300)
    sc.set("gap", 40)
    sweep_reopens(sc)
    sc.run()
    sc.set("dr_low_len", 0)
    sc.set("gap", 0)
    sc.check_counters()

    sc.comment("an offer in S1 while a ray one bit away writes its only candidate in S3, every bit and slice")
    # The second ray of each pair has no finish, so a lost offer request hangs the run
    # and a short watchdog ends it.
    sc.command("apb_write", CONFIG, 4, 0)
    sc.set("active", 1024)
    sc.set("per_life", 1)
    sc.set("lat_min", 3)
    sc.set("lat_max", 3)
    sc.set("watchdog", 1000)
    sweep_offer_neighbors(sc)
    sc.run()
    sc.set("watchdog", 20000)
    sc.check_counters()
    sc.write(path)


def gen_apb(path, seed):
    sc = Scenario("apb", seed)
    rng = sc.rng

    sc.comment("register map")
    sc.command("apb_read", 0x000, 0x41485101, 0)
    sc.command("apb_read", CONFIG, 64, 0)
    sc.command("apb_write", CONFIG, 0xABCD1234, 0)
    sc.command("apb_read", CONFIG, 0x1234, 0)
    sc.command("apb_write", CONFIG, 0x0000FFFF, 0)
    sc.command("apb_read", CONFIG, 0xFFFF, 0)
    sc.command("apb_write", 0x000, 0x12345678, 1)
    sc.command("apb_read", 0x000, 0x41485101, 0)
    sc.command("apb_read", 0x008, 0, 0)
    for address in (0x00C, 0x010, 0x0FC, 0x140, 0x200, 0x800, 0xFFC):
        sc.command("apb_read", address, 0, 1)
        sc.command("apb_write", address, 0xFFFFFFFF, 1)
    sc.command("apb_read", CONFIG, 0xFFFF, 0)
    for k in range(16):
        sc.command("apb_write", 0x100 + 4 * k, 0x5A5A5A5A, 1)
    sc.command("apb_write", CONFIG, 64, 0)

    sc.comment("back-to-back reads, each set up in the cycle after the one before completes")
    sc.command("apb_chain", 6)

    sc.comment("counters follow traffic only after a snapshot")
    sc.set("active", 16)
    sc.set("junk_pct", 3)
    sc.set("stale_pct", 3)
    rays = all_rays()
    for n in range(40):
        random_life(sc, rng, rays[(n * 17) % len(rays)], p_malformed=0.1)
    sc.run()
    sc.set("junk_pct", 0)
    sc.set("stale_pct", 0)
    sc.check_counters()
    sc.command("snapshot_hold")

    sc.comment("batch timeout: 0 acts as 1")
    sc.command("probe", 1, 0)
    sc.command("probe", 0, 0)
    sc.command("probe", 16, 15)
    sc.command("probe", 64, 63)
    sc.command("probe", 200, 199)

    sc.comment("an access abandoned by the APB reset, then a new access set up in the reset")
    sc.command("abandon_sweep")
    sc.command("apb_write", CONFIG, 64, 0)
    sc.lose_counters()
    sc.write(path)


def gen_reset_traffic(path, seed):
    sc = Scenario("reset_traffic", seed)
    rng = sc.rng
    rays = all_rays()

    for kind, name in ((1, "core"), (2, "apb"), (3, "both")):
        sc.comment("%s reset alone in mid-traffic" % name if kind != 3 else "both resets in mid-traffic")
        sc.set("apb_background", 1)
        sc.set("active", 32)
        sc.set("lat_min", 2)
        sc.set("lat_max", 60)
        sc.set("reset_kind", kind)
        sc.set("reset_at", 400 + 37 * kind)
        for n in range(70):
            random_life(sc, rng, rays[(n * 19 + kind) % len(rays)], p_terminate=0.05)
        sc.run()
        sc.set("reset_kind", 0)
        if kind & 1:
            sc.counters = [0] * m.COUNTERS
        else:
            sc.check_counters()
        sc.comment("traffic from the first cycle after the reset")
        for n in range(30):
            random_life(sc, rng, rays[(n * 23 + 5 * kind) % len(rays)])
        sc.run()
        sc.set("apb_background", 0)
        sc.check_counters()

    sc.comment("core resets while dispatch and commit outputs wait for ready")
    sc.set("dr_pct", 30)
    sc.set("cr_pct", 20)
    for n in range(8):
        sc.set("reset_kind", 1 if n % 3 else 3)
        sc.set("reset_at", 180 + 41 * n)
        for k in range(40):
            random_life(sc, rng, rays[(n * 97 + k * 13) % len(rays)], max_count=6)
        sc.run()
        sc.counters = [0] * m.COUNTERS
    sc.set("reset_kind", 0)
    sc.set("dr_pct", 100)
    sc.set("cr_pct", 100)
    for n in range(20):
        random_life(sc, rng, rays[(n * 41 + 7) % len(rays)])
    sc.run()
    sc.check_counters()
    sc.command("expect_stale", 1)
    sc.write(path)


def gen_reset_sweep(path, seed):
    sc = Scenario("reset_sweep", seed)
    rng = sc.rng
    rays = all_rays()

    sc.comment("each reset alone from the random start state")
    sc.command("reset", "core", 0)
    sc.command("reset", "apb", 0)
    sc.command("apb_read", 0x000, 0x41485101, 0)
    for n in range(16):
        random_life(sc, rng, rays[(n * 31) % len(rays)])
    sc.run()
    sc.check_counters()

    sc.comment("no replay of a finished write after a reset with nothing pending")
    sc.command("apb_write", CONFIG, 0x77, 0)
    sc.core_reset(0)
    sc.command("apb_read", CONFIG, 64, 0)
    sc.command("reset", "apb", 0)
    sc.command("apb_read", CONFIG, 64, 0)
    sc.command("apb_write", CONFIG, 0x55, 0)
    sc.command("reset", "apb", 0)
    sc.command("apb_read", CONFIG, 0x55, 0)
    sc.command("reset", "both", 0)
    sc.command("apb_read", CONFIG, 64, 0)

    sc.comment("resets at every cycle of an APB access")
    for kind in ("core", "apb", "both"):
        sc.command("sweep", kind, "write")
        sc.command("sweep", kind, "read")
    sc.comment("core reset at every cycle of two back-to-back reads")
    sc.command("sweep", "core", "chain")
    sc.command("held_sweep")
    sc.counters = [0] * m.COUNTERS
    sc.command("reset", "core", 0)

    sc.comment("traffic after the sweep")
    sc.set("active", 16)
    for n in range(24):
        random_life(sc, rng, rays[(n * 37 + 1) % len(rays)], p_terminate=0.05)
    sc.run()
    sc.check_counters()
    sc.write(path)


def gen_random(path, seed, name, variant):
    sc = Scenario(name, seed)
    rng = sc.rng
    rays = all_rays()
    if variant == 1:
        sc.set("active", 48)
        sc.set("dr_pct", 80)
        sc.set("cr_pct", 70)
        sc.set("in_pct", 70)
        sc.set("lat_min", 1)
        sc.set("lat_max", 30)
        sc.set("junk_pct", 2)
        sc.set("stale_pct", 1)
        sc.set("hush_pct", 20)
        sc.command("apb_write", CONFIG, 12, 0)
        lives, p_term, levels = 260, 0.04, 24
    else:
        sc.set("active", 160)
        sc.set("dr_pct", 50)
        sc.set("cr_pct", 30)
        sc.set("in_pct", 90)
        sc.set("per_life", 2)
        sc.set("lat_min", 1)
        sc.set("lat_max", 3)
        sc.set("hush_pct", 10)
        sc.command("apb_write", CONFIG, 3, 0)
        lives, p_term, levels = 300, 0.08, 6
    for n in range(lives):
        random_life(sc, rng, rays[rng.randrange(len(rays))], max_count=14, p_terminate=p_term,
                    levels=levels, p_malformed=0.02, p_extra=0.03)
    sc.run()
    sc.check_counters()
    sc.write(path)


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
# Seeds of the workload's scenario with six and with four slices; the testbench's draws
# of the workload (scripts/bench_draws.py) count on from them.
WORKLOAD_SEED = {SLICES: 101, 4: 112}

GENERATORS = {
    "workload": lambda p: gen_workload(p, WORKLOAD_SEED[SLICES]),
    "lists": lambda p: gen_lists(p, 102),
    "prune": lambda p: gen_prune(p, 103),
    "terminate": lambda p: gen_terminate(p, 104),
    "malformed": lambda p: gen_malformed(p, 105),
    "backpressure": lambda p: gen_backpressure(p, 106),
    "apb": lambda p: gen_apb(p, 107),
    "reset_traffic": lambda p: gen_reset_traffic(p, 108),
    "reset_sweep": lambda p: gen_reset_sweep(p, 109),
    "random1": lambda p: gen_random(p, 110, "random1", 1),
    "random2": lambda p: gen_random(p, 111, "random2", 2),
    "slices4": lambda p: gen_workload(p, WORKLOAD_SEED[4], slices=4),
    "keys256": lambda p: gen_keys(p, 113),
    "keys256_stress": lambda p: gen_keys_stress(p, 114),
    "reopen_finish": lambda p: gen_reopen_finish(p, 116),
    "keys256_reset": lambda p: gen_keys_reset(p, 115),
    "offer_order_slices4": lambda p: gen_offer_order(p, 118, slices=4),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name in args.names or GENERATORS:
        GENERATORS[name](os.path.join(args.out, name + ".txt"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
