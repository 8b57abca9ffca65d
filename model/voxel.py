from dataclasses import dataclass

POS_W = 48
BLOCK_VOXELS = 512
BEATS = 64
CONFIG_WORDS = 20

# CONFIGURATION INDEX
CF_FRAME = 0
CF_TRUNC = 1
CF_TRUNC_RCP = 2
CF_WEIGHT = 3
CF_FX = 4
CF_FY = 5
CF_CX = 6
CF_CY = 7
CF_R00 = 8
CF_T0 = 17


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


@dataclass
class Config:
    frame_w: int
    frame_h: int
    win_mode: int
    trunc: int
    trunc_rcp: int
    w_obs: int
    w_max: int
    fx: int
    fy: int
    cx: int
    cy: int
    rot: tuple
    trans: tuple

    @classmethod
    def from_words(cls, words):
        if len(words) != CONFIG_WORDS:
            raise ValueError(f"expected {CONFIG_WORDS} configuration words, got {len(words)}")
        words = [word & 0xFFFFFFFF for word in words]
        frame = words[CF_FRAME]
        rot = tuple(tuple(wrap(words[CF_R00 + 3 * axis + step], 32) for step in range(3))
                    for axis in range(3))
        trans = tuple(wrap(words[CF_T0 + axis], 32) for axis in range(3))
        return cls(frame_w=frame & 0x3FF,
                   frame_h=(frame >> 16) & 0x3FF,
                   win_mode=frame >> 31,
                   trunc=words[CF_TRUNC],
                   trunc_rcp=words[CF_TRUNC_RCP],
                   w_obs=words[CF_WEIGHT] & 0xFFFF,
                   w_max=words[CF_WEIGHT] >> 16,
                   fx=words[CF_FX],
                   fy=words[CF_FY],
                   cx=words[CF_CX],
                   cy=words[CF_CY],
                   rot=rot,
                   trans=trans)

    @property
    def window_rows(self):
        return 128 if self.win_mode else 64


@dataclass
class Header:
    bx: int
    by: int
    bz: int
    v_lo: int
    v_hi: int
    flag: int = 0  # frame_start on bi_user, err on ld_user

    @classmethod
    def decode(cls, word):
        return cls(bx=wrap(word, 12),
                   by=wrap(word >> 12, 12),
                   bz=wrap(word >> 24, 12),
                   v_lo=(word >> 36) & 0x3FF,
                   v_hi=(word >> 46) & 0x3FF,
                   flag=(word >> 56) & 1)

    def encode(self):
        return ((self.bx & 0xFFF)
                | (self.by & 0xFFF) << 12
                | (self.bz & 0xFFF) << 24
                | (self.v_lo & 0x3FF) << 36
                | (self.v_hi & 0x3FF) << 46
                | (self.flag & 1) << 56)


@dataclass
class BlockSetup:
    origin: tuple  # (Oxh, Oyh, Ozh)
    steps: tuple   # steps[a] = (Dxh_a, Dyh_a, Dzh_a)

    def position(self, x, y, z):
        return tuple(wrap(self.origin[axis]
                          + x * self.steps[0][axis]
                          + y * self.steps[1][axis]
                          + z * self.steps[2][axis], POS_W)
                     for axis in range(3))


@dataclass
class Projection:
    zh: int
    request: bool
    u: int = 0
    v: int = 0


def block_setup(cfg, bx, by, bz):
    index = (8 * bx, 8 * by, 8 * bz)
    cam = [wrap(sum(cfg.rot[axis][step] * index[step] for step in range(3)) + cfg.trans[axis], POS_W)
           for axis in range(3)]
    origin = (wrap((cfg.fx * cam[0] + cfg.cx * cam[2]) >> 16, POS_W),
              wrap((cfg.fy * cam[1] + cfg.cy * cam[2]) >> 16, POS_W),
              cam[2])
    steps = []
    for step in range(3):
        r0, r1, r2 = (cfg.rot[axis][step] for axis in range(3))
        steps.append((wrap((cfg.fx * r0 + cfg.cx * r2) >> 16, POS_W),
                      wrap((cfg.fy * r1 + cfg.cy * r2) >> 16, POS_W),
                      wrap(r2, POS_W)))
    return BlockSetup(origin=origin, steps=tuple(steps))


def reciprocal(zh):
    exponent = zh.bit_length() - 1
    mantissa = zh >> (exponent - 15)
    return exponent, (1 << 32) // mantissa


def project(cfg, position, v_lo, v_hi, err=False):
    xh, yh, zh = position
    if zh < (1 << 16) or zh >= (1 << 32):
        return Projection(zh=zh, request=False)

    exponent, rcp = reciprocal(zh)
    u = (((xh * rcp) >> (exponent + 16)) + 1) >> 1
    v = (((yh * rcp) >> (exponent + 16)) + 1) >> 1

    request = not (err or u < 0 or u >= cfg.frame_w or v < v_lo or v > v_hi)
    return Projection(zh=zh, request=request, u=u, v=v)


def update(cfg, voxel, zh, depth):
    if depth == 0:
        return voxel
    sdf = (depth << 16) - zh
    if sdf < -cfg.trunc:
        return voxel

    tsdf = wrap(voxel, 16)
    weight = (voxel >> 16) & 0xFFFF
    obs = clamp((sdf * cfg.trunc_rcp) >> 32, -32767, 32767)
    wsum = weight + cfg.w_obs
    if wsum == 0:
        return voxel

    tsdf_new = (tsdf * weight + obs * cfg.w_obs) // wsum
    weight_new = min(wsum, cfg.w_max)
    return (weight_new << 16) | (tsdf_new & 0xFFFF)


def voxel_coords(index):
    return index & 7, (index >> 3) & 7, index >> 6


def project_block(cfg, header, err=False):
    setup = block_setup(cfg, header.bx, header.by, header.bz)
    return [project(cfg, setup.position(*voxel_coords(index)), header.v_lo, header.v_hi, err)
            for index in range(BLOCK_VOXELS)]


@dataclass
class BlockResult:
    voxels: list
    projections: list

    @property
    def beats(self):
        return pack_beats(self.voxels)

    @property
    def requests(self):
        return [(p.u, p.v) if p.request else None for p in self.projections]


def integrate_block(cfg, header, voxels, depth, err=False):
    """Integrate one block, with depth(u, v) giving the pixel and header a Header or a bi_user word."""
    if not isinstance(cfg, Config):
        cfg = Config.from_words(cfg)
    if not isinstance(header, Header):
        header = Header.decode(header)
    if len(voxels) != BLOCK_VOXELS:
        raise ValueError(f"a block holds {BLOCK_VOXELS} voxels")

    projections = project_block(cfg, header, err)
    result = []
    for voxel, proj in zip(voxels, projections):
        if proj.request:
            voxel = update(cfg, voxel, proj.zh, depth(proj.u, proj.v))
        result.append(voxel)
    return BlockResult(voxels=result, projections=projections)


# BEAT PACKING
def pack_beats(voxels):
    beats = []
    for beat in range(BEATS):
        word = 0
        for x in range(8):
            word |= (voxels[beat * 8 + x] & 0xFFFFFFFF) << (32 * x)
        beats.append(word)
    return beats


def unpack_beats(beats):
    return [(beat >> (32 * x)) & 0xFFFFFFFF for beat in beats for x in range(8)]


def checksum(voxels):
    return sum((voxel & 0xFFFFFFFF) * (index + 1) for index, voxel in enumerate(voxels)) & 0xFFFFFFFF


def voxel_word(tsdf, weight):
    return ((weight & 0xFFFF) << 16) | (tsdf & 0xFFFF)
