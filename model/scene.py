# Synthetic scenes for test frames

import math
from dataclasses import dataclass

from .words import SourcePoint, TargetPixel

COLS = 320


def rotation(axis, angle):
    """Rotation matrix (row major, 9 floats) for a small angle in radians, via a quaternion."""
    norm = math.sqrt(axis[0] ** 2 + axis[1] ** 2 + axis[2] ** 2)
    half = angle / 2
    # use the rational half-angle form to stay away from sin and cos
    w = 1.0 - half * half / 2
    x, y, z = (half * a / norm for a in axis)
    length = math.sqrt(w * w + x * x + y * y + z * z)
    w, x, y, z = w / length, x / length, y / length, z / length
    return (
        1 - 2 * (y * y + z * z), 2 * (x * y - z * w), 2 * (x * z + y * w),
        2 * (x * y + z * w), 1 - 2 * (x * x + z * z), 2 * (y * z - x * w),
        2 * (x * z - y * w), 2 * (y * z + x * w), 1 - 2 * (x * x + y * y),
    )


def apply(matrix, vector):
    return tuple(sum(matrix[3 * i + j] * vector[j] for j in range(3)) for i in range(3))


def apply_transposed(matrix, vector):
    return tuple(sum(matrix[3 * j + i] * vector[j] for j in range(3)) for i in range(3))


# Texture and rotations use only +, -, *, /, sqrt and floor, so every IEEE machine renders the same frames.
def bump(t):
    f = t - math.floor(t)
    return 64.0 * f ** 3 * (1.0 - f) ** 3


@dataclass
class Plane:
    normal: tuple          # unit normal
    offset: float          # normal . X = offset
    bounds: tuple = None   # (xmin, xmax, ymin, ymax) of the hit point, or None
    base: float = 2000.0
    texture: tuple = ()    # (direction vector, amplitude)

    def hit(self, origin, direction):
        along = sum(n * d for n, d in zip(self.normal, direction))
        if along == 0.0:
            return None
        t = (self.offset - sum(n * o for n, o in zip(self.normal, origin))) / along
        if t <= 0.0:
            return None
        point = tuple(o + t * d for o, d in zip(origin, direction))
        if self.bounds is not None:
            xmin, xmax, ymin, ymax = self.bounds
            if not (xmin <= point[0] <= xmax and ymin <= point[1] <= ymax):
                return None
        return t, point

    def intensity(self, point):
        value = self.base
        for direction, amplitude in self.texture:
            value += amplitude * bump(sum(k * x for k, x in zip(direction, point)))
        return value


@dataclass
class Camera:
    fx: float
    fy: float
    cx: float
    cy: float

    @classmethod
    def from_config(cls, config):
        return cls(config.fx / 16, config.fy / 16, config.cx / 256, config.cy / 256)

    def ray(self, column, row):
        return ((column - self.cx) / self.fx, (row - self.cy) / self.fy, 1.0)


class Scene:
    def __init__(self, planes):
        self.planes = planes

    def cast(self, origin, direction):
        best = None
        for plane in self.planes:
            found = plane.hit(origin, direction)
            if found is not None and (best is None or found[0] < best[0]):
                best = (found[0], found[1], plane)
        return best

    def render_target(self, camera, height, holes=0):
        """Target pixels of a frame `height` rows high; every `holes`-th pixel has no depth."""
        pixels = []
        origin = (0.0, 0.0, 0.0)
        for row in range(height):
            for column in range(COLS):
                pixels.append(self._target_pixel(camera, origin, column, row, holes))
        pixels[-1] = pixels[-1]._replace(eof=1)
        return pixels

    def _target_pixel(self, camera, origin, column, row, holes):
        found = self.cast(origin, camera.ray(column, row))
        if found is None:
            return TargetPixel(0, 0, 0, 0, 0, 0, 0)
        _, point, plane = found
        normal = plane.normal
        if sum(n * d for n, d in zip(normal, point)) > 0:
            normal = tuple(-n for n in normal)
        depth = round(point[2])
        if holes and (column * 7 + row * 13) % holes == 0:
            depth = 0
        if not 0 <= depth < 1 << 20:
            depth = 0

        # central differences half a pixel either side
        def shade(du, dv):
            hit = self.cast(origin, camera.ray(column + du, row + dv))
            return hit[2].intensity(hit[1]) if hit else 0.0
        gx = (shade(0.5, 0.0) - shade(-0.5, 0.0)) * 16
        gy = (shade(0.0, 0.5) - shade(0.0, -0.5)) * 16
        return TargetPixel(
            depth,
            *(q14(n) for n in normal),
            clamp(round(plane.intensity(point)), 0, 4095),
            clamp(round(gx), -32768, 32767),
            clamp(round(gy), -32768, 32767))

    def render_source(self, camera, rows, columns, rotation_true, translation_true, invalid=None):
        """Source points seen from a camera at pose (R, t): X_target = R X_source + t."""
        points = []
        for row in range(rows):
            for column in range(columns):
                direction = apply(rotation_true, camera.ray(column, row))
                found = self.cast(translation_true, direction)
                last = column == columns - 1
                if found is None or (invalid and invalid(column, row)):
                    points.append(SourcePoint(0, 0, 0, 0, 0, 0, 0, pvalid=0, eor=int(last)))
                    continue
                _, point, plane = found
                local = apply_transposed(rotation_true, tuple(p - t for p, t in zip(point, translation_true)))
                normal = apply_transposed(rotation_true, plane.normal)
                if sum(n * x for n, x in zip(normal, local)) > 0:
                    normal = tuple(-n for n in normal)
                coords = tuple(clamp(round(x), -(1 << 19), (1 << 19) - 1) for x in local)
                points.append(SourcePoint(
                    *coords, *(q14(n) for n in normal),
                    clamp(round(plane.intensity(point)), 0, 4095),
                    pvalid=1, eor=int(last)))
        points[-1] = points[-1]._replace(eof=1, eor=0)
        return points


def q14(value):
    return clamp(round(value * 16384), -32768, 32767)


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def unit(vector):
    norm = math.sqrt(sum(x * x for x in vector))
    return tuple(x / norm for x in vector)


def rotation_register(matrix):
    return tuple(clamp(round(x * 65536), -(1 << 17), (1 << 17) - 1) for x in matrix)


def plane_through(normal, point, bounds=None, base=2000.0, texture=()):
    direction = unit(normal)
    return Plane(direction, sum(n * p for n, p in zip(direction, point)), bounds, base, texture)


def room(depth=24000.0):
    """A slanted back wall, a ramp and two boxes in front of it, all textured."""
    return Scene([
        plane_through((0.05, -0.02, -1.0), (0.0, 0.0, depth), None, 1800.0,
                      (((1 / 700, 1 / 1500, 0.0), 900.0), ((-1 / 1100, 1 / 500, 0.0), 600.0))),
        plane_through((0.1, -0.7, -1.0), (-1000.0, 0.0, 0.85 * depth), (-4000.0, 2000.0, -20000.0, 20000.0),
                      1400.0, (((1 / 800, 0.0, 1 / 900), 700.0),)),
        plane_through((0.35, 0.1, -1.0), (-6000.0, 0.0, 0.75 * depth), (-10000.0, -4500.0, -20000.0, 20000.0),
                      2400.0, (((1 / 450, 1 / 900, 0.0), 800.0),)),
        plane_through((-0.3, -0.15, -1.0), (5000.0, 0.0, 0.6 * depth), (3000.0, 8000.0, -20000.0, 20000.0),
                      2600.0, (((0.0, 1 / 400, 1 / 1200), 900.0), ((1 / 600, 0.0, 0.0), 300.0))),
    ])
