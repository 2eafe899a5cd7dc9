# ==============================================================
# tables.py   Boot images of the seven table SRAMs
# ==============================================================

import sys
from pathlib import Path

from .tables_entropy import ctx_init_i_image, ctx_init_pb_image
from .tables_front import qmat_in_image, vlc_coef0_image, vlc_coef1_image, vlc_mb_image
from .tables_residual import qmat_out_image

# Window order of the register map
IMAGES = {
    "vlc_mb": vlc_mb_image,
    "vlc_coef0": vlc_coef0_image,
    "vlc_coef1": vlc_coef1_image,
    "ctx_init_i": ctx_init_i_image,
    "ctx_init_pb": ctx_init_pb_image,
    "qmat_in": qmat_in_image,
    "qmat_out": qmat_out_image,
}


def write_images(folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    for name, image in IMAGES.items():
        words = image()
        if len(words) != 256:
            raise ValueError(f"table {name} has {len(words)} words, not 256")
        lines = [f"{word & 0xFFFFFFFF:08x}" for word in words]
        (folder / f"{name}.hex").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    write_images(sys.argv[1])
