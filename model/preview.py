import dataclasses
import pathlib
import struct
import sys
import zlib

import numpy as np

import gen_cases
import vre_model as model


def write_png(path, rgb):
    height, width, _ = rgb.shape
    rows = b''.join(b'\x00' + rgb[y].tobytes() for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack('>I', len(data)) + body + struct.pack('>I', zlib.crc32(body))

    header = struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)
    with open(path, 'wb') as out:
        out.write(b'\x89PNG\r\n\x1a\n')
        out.write(chunk(b'IHDR', header))
        out.write(chunk(b'IDAT', zlib.compress(rows, 9)))
        out.write(chunk(b'IEND', b''))


def main():
    target = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else 'build/model/preview.png')
    target.parent.mkdir(parents=True, exist_ok=True)

    # the workload view at 2 voxels a pixel, with a denser ramp so that both spheres show
    frame = model.view_frame((0.55, 0.62, 0.56), 2.0, 0, gen_cases.MIDDLE, tiles=(4, 4),
                             image=(128, 128))
    frame = dataclasses.replace(frame, **dict(gen_cases.DEEP, opacity=(100, 3), terminate=0x100))
    image = np.zeros((128, 128, 3), dtype=np.uint8)
    for tile in model.render_frame(frame):
        for core in range(4):
            for ray in range(256):
                u = 32 * tile.tx + 2 * (ray % 16) + (core & 1)
                v = 32 * tile.ty + 2 * (ray // 16) + (core >> 1)
                pixel = int(tile.pixels[core, ray])
                image[v, u] = (pixel & 255, pixel >> 8 & 255, pixel >> 16 & 255)
    write_png(target, image)


if __name__ == '__main__':
    main()
