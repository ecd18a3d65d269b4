import dataclasses
import functools
import math

import numpy as np

HI = 255 * 4096 - 1
SHADOW_HI = 127 * 4096 - 1
BRICKS = 19
IMAGE = 512
K_LIMIT = 1023


@dataclasses.dataclass(frozen=True)
class Frame:
    tiles: tuple = (1, 1)
    axis: int = 2
    steps: int = 1
    origin: tuple = (0, 0, 0)
    pixel_u: tuple = (0, 0, 0)
    pixel_v: tuple = (0, 0, 0)
    step: tuple = (0, 0, 0)
    recip: tuple = ((0, 0), (0, 0), (0, 0))
    ratio_b: int = 0
    ratio_c: int = 0
    margin: int = 0x1000
    opacity: tuple = (0, 0)
    colour_lo: tuple = (0, 0, 0)
    colour_hi: tuple = (0, 0, 0)
    light: tuple = (0, 0)
    terminate: int = 0
    background: tuple = (0, 0, 0)


@dataclasses.dataclass(frozen=True)
class Refresh:
    axis: int = 0
    first: int = 0
    last: int = 127
    opacity: tuple = (0, 0)
    blur: tuple = (0, 0, 0)


@dataclasses.dataclass
class Tile:
    tx: int
    ty: int
    pixels: np.ndarray
    samples: np.ndarray
    walk: list
    brick_samples: dict


# phantom volumes

@functools.lru_cache(maxsize=None)
def echo_phantom():
    axis = np.arange(256, dtype=np.int32)
    z = axis[:, None, None]
    y = axis[None, :, None]
    x = axis[None, None, :]
    d1 = (x - 100) ** 2 + (y - 128) ** 2 + (z - 128) ** 2
    d2 = (x - 180) ** 2 + (y - 150) ** 2 + (z - 100) ** 2
    echo = (7 * x + 11 * y + 13 * z) & 15
    echo = np.where(d2 < 1600, 120 + ((x ^ z) & 15), echo)
    echo = np.where(d1 < 3600, 180 + ((x + 2 * y + 3 * z) & 31), echo)
    volume = echo.astype(np.uint8).ravel()
    volume.flags.writeable = False
    return volume


@functools.lru_cache(maxsize=None)
def shadow_phantom():
    axis = np.arange(128, dtype=np.int32)
    z = axis[:, None, None]
    y = axis[None, :, None]
    x = axis[None, None, :]
    volume = (255 - ((5 * x ^ 3 * y ^ z) & 127)).astype(np.uint8).ravel()
    volume.flags.writeable = False
    return volume


# fixed-point helpers

def field(value, width):
    return int(value) & ((1 << width) - 1)


def signed(value, width):
    value = field(value, width)
    return value - (1 << width) if value >> (width - 1) else value


def rgb(colour):
    return colour[0] | colour[1] << 8 | colour[2] << 16


def lerp(a, b, f):
    return a + (((b - a) * f) >> 6)


def trilinear(volume, size, cell, fraction):
    base = cell[:, 0] + size * cell[:, 1] + size * size * cell[:, 2]
    corner = [volume[base + dx + size * dy + size * size * dz].astype(np.int64)
              for dz in (0, 1) for dy in (0, 1) for dx in (0, 1)]
    fx = fraction[:, 0]
    fy = fraction[:, 1]
    fz = fraction[:, 2]
    e_00 = lerp(corner[0], corner[1], fx)
    e_10 = lerp(corner[2], corner[3], fx)
    e_01 = lerp(corner[4], corner[5], fx)
    e_11 = lerp(corner[6], corner[7], fx)
    e_0 = lerp(e_00, e_10, fy)
    e_1 = lerp(e_01, e_11, fy)
    return lerp(e_0, e_1, fz)


def brick_index(n):
    return n[..., 0] | n[..., 1] << 5 | n[..., 2] << 10


def brick_coordinates(brick):
    return brick & 31, (brick >> 5) & 31, brick >> 10


# rays

def ray_origins(frame, tx, ty):
    ray = np.arange(256)
    core = np.arange(4)[:, None]
    u = 32 * tx + 2 * (ray % 16) + (core & 1)
    v = 32 * ty + 2 * (ray // 16) + (core >> 1)
    origin = np.array(frame.origin, dtype=np.int64)
    pixel_u = np.array(frame.pixel_u, dtype=np.int64)
    pixel_v = np.array(frame.pixel_v, dtype=np.int64)
    return origin + u[..., None] * pixel_u + v[..., None] * pixel_v


def steps_to(distance, m, e):
    return (distance * m << e) >> 11


def entry_exit(frame, origins):
    shape = origins.shape[:-1]
    k_in = np.zeros(shape, dtype=np.int64)
    k_out = np.full(shape, min(frame.steps - 1, K_LIMIT), dtype=np.int64)
    hit = np.ones(shape, dtype=bool)

    for axis in range(3):
        p = origins[..., axis]
        m, e = frame.recip[axis]
        if m == 0:
            hit &= (p >= 0) & (p <= HI)
            continue

        if frame.step[axis] > 0:
            d_in = -p
            d_out = HI - p
        else:
            d_in = p - HI
            d_out = p

        k_in_axis = np.where(d_in <= 0, 0, (steps_to(np.maximum(d_in, 0), m, e) + 4095) >> 12)
        k_out_axis = steps_to(np.maximum(d_out, 0), m, e) >> 12
        hit &= d_out >= 0
        k_in = np.maximum(k_in, np.minimum(k_in_axis, K_LIMIT))
        k_out = np.minimum(k_out, np.minimum(k_out_axis, K_LIMIT))

    hit &= k_in <= k_out
    return k_in, k_out, hit


def sample_position(origins, step, k):
    return np.clip(((origins << 4) + k * np.asarray(step, dtype=np.int64)) >> 4, 0, HI)


def pixel_value(transmittance, colour, background):
    background = np.array(background, dtype=np.int64)
    channel = np.minimum(255, (colour + ((transmittance[:, None] * background) >> 8) + 128) >> 8)
    alpha = 255 - (transmittance >> 8)
    return (channel[:, 0] | channel[:, 1] << 8 | channel[:, 2] << 16 | alpha << 24).astype(np.uint32)


def march(frame, origins, echo, shadow):
    count = len(origins)
    k_in, k_out, hit = entry_exit(frame, origins)
    lo, slope = frame.opacity
    colour_lo = np.array(frame.colour_lo, dtype=np.int64)
    colour_hi = np.array(frame.colour_hi, dtype=np.int64)
    ambient, diffuse = frame.light

    transmittance = np.full(count, 65535, dtype=np.int64)
    colour = np.zeros((count, 3), dtype=np.int64)
    samples = np.zeros(count, dtype=np.int64)
    visited = []
    taken = []

    if hit.any():
        for k in range(int(k_in[hit].min()), int(k_out[hit].max()) + 1):
            rays = np.nonzero(hit & (k_in <= k) & (k_out >= k))[0]
            q = sample_position(origins[rays], frame.step, k)
            cell = q >> 12
            brick = brick_index(cell // 14)
            visited.append((rays, brick))

            live = transmittance[rays] >= frame.terminate
            rays = rays[live]
            if rays.size == 0:
                continue
            q = q[live]
            cell = cell[live]
            taken.append((rays, brick[live]))

            # classify and shade
            e = trilinear(echo, 256, cell, (q >> 6) & 63)
            shadow_q = np.minimum(q >> 1, SHADOW_HI)
            s = trilinear(shadow, 128, shadow_q >> 12, (shadow_q >> 6) & 63)
            alpha = np.clip(((e - lo) * slope) >> 4, 0, 255)
            col = colour_lo + (((colour_hi - colour_lo) * e[:, None]) >> 8)
            light = np.minimum(255, ambient + ((diffuse * s) >> 8))
            lit = (col * light[:, None]) >> 8

            # composite front to back
            t = transmittance[rays]
            ta = (t * alpha) >> 8
            colour[rays] += (ta[:, None] * lit) >> 8
            transmittance[rays] = t - ta
            samples[rays] += 1

    return transmittance, colour, samples, visited, taken


def ray_bricks(pairs, count):
    if not pairs:
        return np.zeros(0, dtype=np.int64)
    rays = np.concatenate([r for r, _ in pairs])
    bricks = np.concatenate([b for _, b in pairs])
    return (rays // count) * 32768 + bricks


# brick walk

def walk_order(frame, axis):
    return range(BRICKS) if frame.step[axis] >= 0 else range(BRICKS - 1, -1, -1)


def footprint(frame, tx, ty):
    a = frame.axis
    corners = ray_origins(frame, tx, ty)[:, [0, 15, 240, 255]]
    faces = 14 * 4096 * np.arange(BRICKS + 1, dtype=np.int64)
    if frame.step[a] >= 0:
        distance = faces - frame.origin[a]
    else:
        distance = frame.origin[a] - faces
    box_low = 14 * 4096 * np.arange(BRICKS, dtype=np.int64) - frame.margin
    box_high = box_low + 14 * 4096 + 2 * frame.margin

    meets = []
    for offset, ratio in ((1, frame.ratio_b), (2, frame.ratio_c)):
        axis = (a + offset) % 3
        reach = corners[:, :, axis, None] + ((ratio * distance) >> 16)
        low = np.minimum(reach[:, :, :-1], reach[:, :, 1:]).min(axis=1)
        high = np.maximum(reach[:, :, :-1], reach[:, :, 1:]).max(axis=1)
        meets.append((low[:, :, None] <= box_high) & (high[:, :, None] >= box_low))
    return meets


def band(frame, tx, ty):
    # extent of the super-tile's rays across their drift, widened by a brick's half width,
    # the margin and 1/16 voxel, in the dispatcher's integer units
    a = frame.axis
    b = (a + 1) % 3
    c = (a + 2) % 3

    def across(vector):
        return frame.ratio_b * vector[c] - frame.ratio_c * vector[b]

    centre = across(tile_origin(frame, tx, ty))
    spans = [31 * across(frame.pixel_u), 31 * across(frame.pixel_v)]
    radius = (abs(frame.ratio_b) + abs(frame.ratio_c)) * (7 * 4096 + 256 + frame.margin)
    low = centre + sum(min(0, x) for x in spans) - radius
    high = centre + sum(max(0, x) for x in spans) + radius
    return low, high


def in_band(frame, limits, n_b, n_c):
    point = (frame.ratio_b * (14 * n_c + 7) - frame.ratio_c * (14 * n_b + 7)) << 12
    return limits[0] <= point <= limits[1]


def brick_walk(frame, tx, ty, sample_masks, banded=True):
    a = frame.axis
    b = (a + 1) % 3
    c = (a + 2) % 3
    along_b, along_c = footprint(frame, tx, ty)
    limits = band(frame, tx, ty)
    weight = (1 << np.arange(4))[:, None, None, None]
    masks = ((along_b[:, :, :, None] & along_c[:, :, None, :]) * weight).sum(axis=0)

    faces = 14 * 4096 * np.arange(BRICKS + 1, dtype=np.int64)
    if frame.step[a] >= 0:
        near = faces[:-1] - frame.origin[a]
    else:
        near = frame.origin[a] - faces[1:]
    reach = (((frame.steps - 1) * abs(frame.step[a])) >> 4) + frame.margin

    walk = []
    for n_a in walk_order(frame, a):
        if near[n_a] > reach:
            continue
        for n_b in walk_order(frame, b):
            for n_c in walk_order(frame, c):
                n = [0, 0, 0]
                n[a] = n_a
                n[b] = n_b
                n[c] = n_c
                brick = n[0] | n[1] << 5 | n[2] << 10
                mask = int(masks[n_a, n_b, n_c])
                if banded and not in_band(frame, limits, n_b, n_c):
                    mask = 0
                mask |= sample_masks.get(brick, 0)
                if mask:
                    walk.append((brick, mask))
    return walk


def row_beats(start, length, limit):
    length = min(length, limit + 1 - start)
    return 1 if (start & 31) + length <= 32 else 2


def brick_beats(brick):
    n = brick_coordinates(brick)
    echo_rows = [min(16, 256 - 14 * k) for k in n[1:]]
    shadow_rows = [min(8, 128 - 7 * k) for k in n[1:]]
    echo = echo_rows[0] * echo_rows[1] * row_beats(14 * n[0], 16, 255)
    shadow = shadow_rows[0] * shadow_rows[1] * row_beats(7 * n[0], 8, 127)
    return echo, shadow


# frames

def render_tile(frame, tx, ty, echo=None, shadow=None, banded=True):
    echo = echo_phantom() if echo is None else echo
    shadow = shadow_phantom() if shadow is None else shadow
    origins = ray_origins(frame, tx, ty).reshape(-1, 3)
    transmittance, colour, samples, visited, taken = march(frame, origins, echo, shadow)

    sample_masks = {}
    for key in np.unique(ray_bricks(visited, 256)):
        core, brick = divmod(int(key), 32768)
        sample_masks[brick] = sample_masks.get(brick, 0) | 1 << core

    keys, counts = np.unique(ray_bricks(taken, 256), return_counts=True)
    brick_samples = {divmod(int(key), 32768): int(n) for key, n in zip(keys, counts)}

    return Tile(tx, ty,
                pixel_value(transmittance, colour, frame.background).reshape(4, 256),
                samples.reshape(4, 256).sum(axis=1),
                brick_walk(frame, tx, ty, sample_masks, banded),
                brick_samples)


def render_frame(frame, echo=None, shadow=None, banded=True):
    return [render_tile(frame, tx, ty, echo, shadow, banded)
            for ty in range(frame.tiles[1]) for tx in range(frame.tiles[0])]


def pixel_beats(tiles):
    beats = []
    for tile in tiles:
        for core in range(4):
            pixels = tile.pixels[core]
            for first in range(0, 256, 4):
                word = 0
                for lane in range(4):
                    word |= int(pixels[first + lane]) << (32 * lane)
                beats.append(word)
    return beats


def core_bricks(tiles, core):
    return [(number, brick, mask) for number, tile in enumerate(tiles)
            for brick, mask in tile.walk if mask >> core & 1]


# propagation

def refresh_slices(refresh, echo=None):
    echo = echo_phantom() if echo is None else echo
    volume = echo.reshape(256, 256, 256).astype(np.int32)
    mean = volume.reshape(128, 2, 128, 2, 128, 2).sum(axis=(1, 3, 5)) >> 3
    lo, slope = refresh.opacity
    opacity = np.clip(((mean - lo) * slope) >> 4, 0, 255)
    if refresh.axis == 1:
        opacity = opacity.transpose(1, 0, 2)
    w_c, w_e, w_k = refresh.blur

    direction = 1 if refresh.last >= refresh.first else -1
    previous = np.full((128, 128), 255, dtype=np.int32)
    slices = []
    for number in range(refresh.first, refresh.last + direction, direction):
        p = np.pad(previous, 1, mode='edge')
        centre = p[1:-1, 1:-1]
        edge = p[1:-1, :-2] + p[1:-1, 2:] + p[:-2, 1:-1] + p[2:, 1:-1]
        corner = p[:-2, :-2] + p[:-2, 2:] + p[2:, :-2] + p[2:, 2:]
        blur = np.minimum(255, (w_c * centre + w_e * edge + w_k * corner + 128) >> 8)
        previous = (blur * (256 - opacity[number])) >> 8
        slices.append((number, previous))
    return slices


def shadow_beats(refresh, echo=None):
    beats = []
    for _, texels in refresh_slices(refresh, echo):
        data = texels.astype(np.uint8)
        for row in range(128):
            for first in range(0, 128, 32):
                beats.append(int.from_bytes(data[row, first:first + 32].tobytes(), 'little'))
    return beats


# registers and header beats

def base_registers(echo_base, shadow_rd_base, shadow_wr_base):
    writes = []
    for offset, address in ((0x10, echo_base), (0x18, shadow_rd_base), (0x20, shadow_wr_base)):
        assert address % 4096 == 0 and address >> 40 == 0
        writes.append((offset, address & 0xFFFFF000))
        writes.append((offset + 4, address >> 32))
    return writes


def frame_registers(frame):
    writes = [(0x28, frame.tiles[0] | frame.tiles[1] << 8),
              (0x2C, frame.axis | frame.steps << 16)]
    for base, vector in ((0x30, frame.origin), (0x3C, frame.pixel_u), (0x48, frame.pixel_v)):
        writes += [(base + 4 * i, field(vector[i], 24)) for i in range(3)]
    writes += [(0x54 + 4 * i, field(frame.step[i], 18)) for i in range(3)]
    writes += [(0x60 + 4 * i, m | e << 12) for i, (m, e) in enumerate(frame.recip)]
    writes += [(0x6C, field(frame.ratio_b, 18)),
               (0x70, field(frame.ratio_c, 18)),
               (0x74, frame.margin),
               (0x78, frame.opacity[0] | frame.opacity[1] << 8),
               (0x7C, rgb(frame.colour_lo)),
               (0x80, rgb(frame.colour_hi)),
               (0x84, frame.light[0] | frame.light[1] << 8),
               (0x88, frame.terminate),
               (0x8C, rgb(frame.background))]
    return writes


def refresh_registers(refresh):
    return [(0x90, refresh.axis | refresh.first << 8 | refresh.last << 16),
            (0x94, refresh.opacity[0] | refresh.opacity[1] << 8),
            (0x98, refresh.blur[0] | refresh.blur[1] << 8 | refresh.blur[2] << 16)]


def pack(fields):
    word = 0
    for value, lsb, width in fields:
        word |= field(value, width) << lsb
    return word


def tile_origin(frame, tx, ty):
    return tuple(frame.origin[i] + 32 * tx * frame.pixel_u[i] + 32 * ty * frame.pixel_v[i]
                 for i in range(3))


def frame_header(frame):
    beat0 = [(value, 24 * i, 24) for i, value in
             enumerate(frame.origin + frame.pixel_u + frame.pixel_v)]
    beat0.append((frame.steps, 216, 10))

    beat1 = [(frame.step[i], 18 * i, 18) for i in range(3)]
    beat1 += [(m | e << 12, 54 + 16 * i, 16) for i, (m, e) in enumerate(frame.recip)]
    beat1 += [(frame.opacity[0], 102, 8),
              (frame.opacity[1], 110, 8),
              (rgb(frame.colour_lo), 118, 24),
              (rgb(frame.colour_hi), 142, 24),
              (frame.light[0], 166, 8),
              (frame.light[1], 174, 8),
              (frame.terminate, 182, 16),
              (rgb(frame.background), 198, 24)]
    return [pack(beat0), pack(beat1)]


def tile_ends(frame):
    # the last tile end carries the origin of the raster successor (0, TILES down)
    ends = []
    columns, rows = frame.tiles
    for number in range(1, columns * rows + 1):
        origin = tile_origin(frame, number % columns, number // columns)
        ends.append(pack([(value, 24 * i, 24) for i, value in enumerate(origin)]))
    return ends


# view to registers

def reciprocal(step):
    size = abs(step)
    if size == 0:
        return 0, 0
    e = (65536 // size).bit_length() - 1
    m = (65536 << (12 - e)) // size
    m = (m + 1) >> 1
    if m == 4096:
        m = 2048
        e += 1
    return (m, e) if e <= 11 else (0, 0)


def rounded_ratio(numerator, denominator):
    return (2 * numerator + denominator) // (2 * denominator)


def view_frame(direction, scale, roll, centre, tiles=(1, 1), first_tile=(0, 0),
               steps=None, image=(IMAGE, IMAGE)):
    d = np.array(direction, dtype=float)
    d /= np.linalg.norm(d)
    a = int(np.argmax(np.abs(d)))

    # step and reciprocal
    step = [int(round(0.5 * component * 65536)) for component in d]
    recip = [reciprocal(s) for s in step]
    step = [s if r[0] else 0 for s, r in zip(step, recip)]
    assert all(abs(s) <= abs(step[a]) for s in step)
    b = (a + 1) % 3
    c = (a + 2) % 3
    ratio_b = rounded_ratio(step[b] << 16, abs(step[a]))
    ratio_c = rounded_ratio(step[c] << 16, abs(step[a]))

    # image axes, rolled about the view direction
    reference = np.array([0.0, 1.0, 0.0]) if abs(d[1]) < 0.9 else np.array([0.0, 0.0, 1.0])
    down = reference - (reference @ d) * d
    down /= np.linalg.norm(down)
    across = np.cross(down, d)
    angle = math.radians(roll)
    u = scale * (math.cos(angle) * across + math.sin(angle) * down)
    v = scale * (-math.sin(angle) * across + math.cos(angle) * down)

    # slide onto the entry face of the major axis
    face = 0 if step[a] > 0 else HI
    corner = (np.array(centre, dtype=float) + (32 * first_tile[0] - image[0] / 2 + 0.5) * u
              + (32 * first_tile[1] - image[1] / 2 + 0.5) * v)
    origin = corner - ((corner[a] - face / 4096) / d[a]) * d
    pixel_u = u - (u[a] / d[a]) * d
    pixel_v = v - (v[a] / d[a]) * d

    def fixed(vector):
        value = [int(round(x * 4096)) for x in vector]
        value[a] = 0
        return tuple(value)

    origin = list(fixed(origin))
    origin[a] = face
    m, e = recip[a]
    if steps is None:
        steps = min(K_LIMIT, (steps_to(HI, m, e) >> 12) + 1)

    frame = Frame(tiles=tuple(tiles), axis=a, steps=steps, origin=tuple(origin),
                  pixel_u=fixed(pixel_u), pixel_v=fixed(pixel_v), step=tuple(step),
                  recip=tuple(recip), ratio_b=ratio_b, ratio_c=ratio_c)

    # every ray origin of the frame must fit Q12.12
    limits = [tile_origin(frame, tx, ty) for tx in (0, tiles[0]) for ty in (0, tiles[1])]
    assert all(-(1 << 23) <= x < (1 << 23) for point in limits for x in point)
    return frame
