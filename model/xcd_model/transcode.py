# ==============================================================
# transcode.py   Whole-chain model over the link word format
# ==============================================================

"""transcode(words) -> words: the stream output that the block gives for
the stream input words, one run of NAL bytes a picture on its channel."""

import importlib

from . import cases
from . import front


class ModelMissing(Exception):
    pass


# range_rule 1 turns on the block budget of ECO 1, 0 is release 1.0
DEFAULT_CFG = {'enable': 1, 'chan_enable': 7, 'level_idc': 40, 'qp_offset': 0, 'range_rule': 0}


def _module(name):
    try:
        return importlib.import_module('.' + name, __package__)
    except ModuleNotFoundError as missing:
        if missing.name and missing.name.endswith(name):
            raise ModelMissing('model module %s.py is missing' % name) from None
        raise


def _modules():
    return {name: _module(name) for name in ('convert', 'residual', 'motion', 'entropy', 'control', 'nal')}


class Transcoder:
    """The block from one power-up on. cfg may be changed between feeds,
    as an update does at an access-unit boundary: every channel keeps its
    state, so a CHAN_ENABLE bit or ENABLE that goes low and back continues
    the picture order. ENABLE 0 only holds pictures back, which changes no
    output word."""

    def __init__(self, cfg=None):
        self.cfg = dict(DEFAULT_CFG if cfg is None else cfg)
        self.modules = _modules()
        self.frontend = front.FrontEnd()
        self.packer = self.modules['nal'].NalPacker()
        self.channel_state = [{} for _ in range(3)]

    def feed(self, words):
        out = []
        for chan, data, _ended in cases.words_to_runs(words):
            if chan < 3 and not (self.cfg['chan_enable'] >> chan) & 1:
                continue
            for picture in self.frontend.feed_access_unit(chan, data):
                # A picture that failed after its offer is withdrawn by the packer
                if picture.error:
                    continue
                out.extend(_picture_words(self.modules, self.cfg, self.packer, self.channel_state, picture))
        return out


def transcode(words, cfg=None):
    return Transcoder(cfg).feed(words)


def _picture_words(m, cfg, packer, channel_state, picture):
    pic = picture.pic
    mbhs = m['motion'].Remapper(pic).remap_picture(picture.mbs)
    coder = m['residual'].ResidualCoder(pic, cfg)
    # Every macroblock that MPEG-2 codes passes the coefficient path
    results = []
    for mb in picture.mbs:
        converted = m['convert'].convert_mb(mb['blocks'], mb['dct_type'])
        results.append(coder.code_mb(front.mbinfo(pic, mb), converted))
    wanted = sum(1 for mbh in mbhs if mbh['residual'])
    if wanted != len(results):
        raise ValueError('%d macroblocks carry residuals, %d were coded' % (wanted, len(results)))
    residuals = results
    slice_params = m['control'].slice_params(pic, channel_state[pic['chan']])
    data = m['entropy'].encode_slice(slice_params, pic, mbhs, residuals)
    stream = packer.pack(pic, slice_params, data)
    return cases.link_words(pic['chan'], stream)
