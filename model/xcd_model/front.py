# ==============================================================
# front.py   Model of stream input, parsers and inverse quantizer
# ==============================================================

"""Bit-exact model of the front end: header parser, macroblock parser
and inverse quantizer, with the per-channel rules of the header parser.

FrontEnd.feed_access_unit() takes the bytes of one channel tag run.
parse_stream() parses a byte stream of one channel as a single run.
"""

from . import tables_front as tf

PIC_I = 1
PIC_P = 2
PIC_B = 3

# Slice-done status codes, parser to header parser
SLICE_ROW_END = 0
SLICE_MID_ROW = 1
SLICE_ERROR = 2

MB_WIDTH_MAX = 120
MB_HEIGHT_MAX = 68

# Scale code of the filler macroblocks that complete a failed picture
FILL_QSCALE = 8


class StreamError(Exception):
    pass


class Picture:
    def __init__(self, pic):
        self.pic = pic
        self.mbs = []
        self.error = False

    def __repr__(self):
        return 'Picture(%r, %d mbs, error=%s)' % (self.pic, len(self.mbs), self.error)


class ChannelState:
    def __init__(self):
        self.seq_valid = False
        self.mb_width = 0
        self.mb_height = 0
        self.anchors = 0
        self.idr_pending = True
        self.closed_gop = 0
        self.frame_num = 0
        self.seq_start = False
        self.seq_end = False
        self.gop_start = False


# --------------------------------------------------------------
# Bit reader over one access unit
# --------------------------------------------------------------
class BitReader:
    def __init__(self, data):
        self.data = data
        self.nbits = 8 * len(data)
        self.pos = 0

    def peek(self, n):
        value = 0
        for i in range(n):
            p = self.pos + i
            bit = (self.data[p >> 3] >> (7 - (p & 7))) & 1 if p < self.nbits else 0
            value = (value << 1) | bit
        return value

    def peek_bits(self, n):
        return format(self.peek(n), '0%db' % n)

    def get(self, n):
        value = self.peek(n)
        self.pos += n
        return value

    def next_start_code(self):
        """Align, then scan bytes for a start code; None at the end of the unit."""
        self.pos = (self.pos + 7) & ~7
        while self.pos + 32 <= self.nbits:
            if self.peek(24) == 1:
                code = self.peek(32) & 0xFF
                self.pos += 32
                return code
            self.pos += 8
        return None


# --------------------------------------------------------------
# Inverse quantizer
# --------------------------------------------------------------
def inverse_quantize(tokens, info, pic, qmat):
    """Six raster blocks from the coefficient tokens of one macroblock."""
    intra = info['intra']
    qscale = tf.quantiser_scale(info['qscale_code'], pic['q_scale_type'])
    dc_shift = 3 - pic['intra_dc_precision']
    scan = tf.ALTERNATE if pic['alternate_scan'] else tf.ZIGZAG
    blocks = [[0] * 64 for _ in range(6)]
    coded = [False] * 6
    next_index = 0
    current = None
    for tok in tokens:
        block = tok['block']
        if tok['eob'] and tok['dc']:
            continue
        if block != current:
            current = block
            next_index = 0
        if tok['eob']:
            coded[block] = True
            current = None
            continue
        if tok['dc']:
            index = 0
            value = tok['level'] << dc_shift
        else:
            index = (next_index + tok['run']) & 63
            raster = scan[index]
            zz = tf.ZIGZAG_INDEX[raster]
            word = qmat[tf.qmat_address(info['chan'], 0 if intra else 1, zz)]
            weight = (word >> (8 * (zz & 1))) & 0xFF
            level = tok['level']
            magnitude = 2 * abs(level) + (0 if intra else 1)
            value = (magnitude * qscale * weight) >> 5
            if level < 0:
                value = -value
        next_index = index + 1
        value = max(-2048, min(2047, value))
        blocks[block][scan[index] if not tok['dc'] else 0] = value
    for i in range(6):
        if coded[i]:
            parity = sum(blocks[i]) & 1
            if not parity:
                blocks[i][63] ^= 1
    return blocks


# --------------------------------------------------------------
# Macroblock parser
# --------------------------------------------------------------
class SliceParser:
    def __init__(self, reader, pic, emit):
        self.r = reader
        self.pic = pic
        self.emit = emit

    def vlc(self, name):
        word = tf.lookup(name, self.r.peek_bits(32))
        return word

    def vlc_mb(self, name):
        word = self.vlc(name)
        if not word & 0x8000:
            raise StreamError('invalid %s code' % name)
        self.r.pos += (word >> 10) & 0x1F
        return word & 0x3FF

    def motion_vectors(self, mb, s, field):
        f_code = (self.pic['f_code_fwd_h'], self.pic['f_code_fwd_v']) if s == 0 else \
                 (self.pic['f_code_bwd_h'], self.pic['f_code_bwd_v'])
        for r in range(2 if field else 1):
            if field:
                mb['field_select'] |= self.r.get(1) << (2 * r + s)
            for t in range(2):
                index = 4 * r + 2 * s + t
                magnitude = self.vlc_mb('motion_code')
                code = 0
                if magnitude:
                    code = -magnitude if self.r.get(1) else magnitude
                    if f_code[t] > 1:
                        mb['motion_residual'][index] = self.r.get(f_code[t] - 1)
                mb['motion_code'][index] = code

    def parse(self, mb_y, qscale_code, first_x=0):
        """Parse one slice; returns the slice-done status. A slice that
        continues a row must start past first_x - 1, the last column coded."""
        pic = self.pic
        r = self.r
        mb_width = pic['mb_width']
        coding = pic['coding_type']
        reset = 128 << pic['intra_dc_precision']
        dc_max = (256 << pic['intra_dc_precision']) - 1
        pred = [reset] * 3
        mb_x = -1
        first = True
        while True:
            if not first and r.peek(23) == 0:
                return SLICE_ROW_END if mb_x == mb_width - 1 else SLICE_MID_ROW
            inc = 0
            while True:
                value = self.vlc_mb('addr_inc')
                if value == tf.ADDR_ESCAPE:
                    inc += 33
                else:
                    inc += value
                    break
            new_x = inc - 1 if first else mb_x + inc
            if new_x >= mb_width:
                raise StreamError('macroblock address beyond the row')
            if first and new_x < first_x:
                raise StreamError('continuing slice restarts at a coded column')
            if coding == PIC_I and (new_x != first_x if first else inc != 1):
                raise StreamError('skipped macroblock in an I picture')
            skip_run = 0 if first else inc - 1
            if skip_run:
                pred = [reset] * 3
            mb_x = new_x
            name = {PIC_I: 'mbtype_i', PIC_P: 'mbtype_p', PIC_B: 'mbtype_b'}[coding]
            flags = self.vlc_mb(name)
            intra = bool(flags & tf.MBF_INTRA)
            fwd = bool(flags & tf.MBF_FWD)
            bwd = bool(flags & tf.MBF_BWD)
            pattern = bool(flags & tf.MBF_PATTERN)
            fpfd = pic['frame_pred_frame_dct']
            motion_type = 2
            if (fwd or bwd) and not fpfd:
                motion_type = r.get(2)
                if motion_type == 0:
                    raise StreamError('reserved motion type')
                if motion_type == 3:
                    raise StreamError('dual prime')
            dct_type = 0
            if not fpfd and (intra or pattern):
                dct_type = r.get(1)
            if flags & tf.MBF_QUANT:
                qscale_code = r.get(5)
                if qscale_code == 0:
                    raise StreamError('quantiser_scale_code 0')
            mb = {
                'mb_x': mb_x, 'mb_y': mb_y, 'slice_first': int(first),
                'skip_run': skip_run, 'intra': int(intra), 'motion_fwd': int(fwd),
                'motion_bwd': int(bwd), 'pattern': int(pattern),
                'motion_type': motion_type, 'dct_type': dct_type,
                'qscale_code': qscale_code, 'cbp': 0, 'field_select': 0,
                'motion_code': [0] * 8, 'motion_residual': [0] * 8,
            }
            field = motion_type == 1
            concealment = intra and pic['concealment_motion_vectors']
            if fwd or concealment:
                self.motion_vectors(mb, 0, field)
                if concealment:
                    r.get(1)
            if bwd:
                self.motion_vectors(mb, 1, field)
            if intra:
                cbp = 63
            elif pattern:
                cbp = self.vlc_mb('cbp')
            else:
                cbp = 0
            mb['cbp'] = cbp
            mb['motion_code_msb'] = sum(((c >> 5) & 1) << i for i, c in enumerate(mb['motion_code']))
            if not intra:
                pred = [reset] * 3
            first = False
            tokens = []
            mb['tokens'] = tokens
            self.emit(mb)
            coded = [i for i in range(6) if (cbp >> (5 - i)) & 1]
            if not coded:
                tokens.append(_token(1, 1, 0, 1, 1, 0, 0))
            current = 0
            try:
                for n, i in enumerate(coded):
                    current = i
                    self.block(tokens, i, intra, n == len(coded) - 1, pred, dc_max)
            except StreamError:
                # Close the macroblock so that the coefficient path stays aligned
                tokens.append(_token(int(not tokens), 1, current, 0, 1, 0, 0))
                raise

    def block(self, tokens, i, intra, last, pred, dc_max):
        r = self.r

        def put(dc, eob, run, level):
            tokens.append(_token(int(not tokens), int(eob and last), i, dc, eob, run, level))

        if intra:
            cc = 0 if i < 4 else i - 3
            size = self.vlc_mb('dc_luma' if i < 4 else 'dc_chroma')
            diff = 0
            if size:
                bits = r.get(size)
                diff = bits if bits >> (size - 1) else bits - (1 << size) + 1
            value = pred[cc] + diff
            if value < 0 or value > dc_max:
                raise StreamError('intra DC out of range')
            pred[cc] = value
            put(1, 0, 0, value)
        table = 'coef1' if (intra and self.pic['intra_vlc_format']) else 'coef0'
        index = 1 if intra else 0
        first = not intra
        while True:
            if first and r.peek(1):
                run = 0
                level = -1 if r.peek(2) & 1 else 1
                r.pos += 2
            else:
                word = self.vlc(table)
                length = word >> 11
                run = (word >> 6) & 0x1F
                level = word & 0x3F
                if level == 0 and run == 1:
                    r.pos += length
                    put(0, 1, 0, 0)
                    return
                if level == 0 and run == 2:
                    r.pos += length
                    run = r.get(6)
                    level = r.get(12)
                    if level & 0x800:
                        level -= 4096
                    if level == 0 or level == -2048:
                        raise StreamError('forbidden escape level')
                elif level == 0:
                    raise StreamError('invalid coefficient code')
                else:
                    r.pos += length
                    if r.get(1):
                        level = -level
            index += run
            if index > 63:
                raise StreamError('coefficient beyond the block')
            put(0, 0, run, level)
            index += 1
            first = False


def _token(mb_start, mb_last, block, dc, eob, run, level):
    return {'mb_start': mb_start, 'mb_last': mb_last, 'block': block, 'dc': dc,
            'eob': eob, 'run': run, 'level': level}


# --------------------------------------------------------------
# Header parser
# --------------------------------------------------------------
class FrontEnd:
    def __init__(self):
        self.channels = [ChannelState() for _ in range(3)]
        self.qmat = tf.qmat_in_image()
        self.errors = 0
        self.events = []

    def _error(self, state, picture, out):
        self.events.extend(['END', 'ERR'] if picture is not None else ['ERR'])
        self.errors += 1
        state.anchors = 0
        state.idr_pending = True
        if picture is not None:
            picture.error = True
            self._fill(picture)
            out.append(picture)

    def _fill(self, picture):
        """Mid-grey intra macroblocks from the one after the last record to the
        end of the picture, so that the pipeline behind sees a whole picture."""
        pic = picture.pic
        width, height = pic['mb_width'], pic['mb_height']
        x, y = 0, 0
        if picture.mbs:
            last = picture.mbs[-1]
            x, y = last['mb_x'] + 1, last['mb_y']
            if x == width:
                x, y = 0, y + 1
        dc = 128 << pic['intra_dc_precision']
        first = 1
        while y < height:
            tokens = []
            for block in range(6):
                tokens.append(_token(int(block == 0), 0, block, 1, 0, 0, dc))
                tokens.append(_token(0, int(block == 5), block, 0, 1, 0, 0))
            mb = {
                'mb_x': x, 'mb_y': y, 'slice_first': first, 'skip_run': 0, 'intra': 1,
                'motion_fwd': 0, 'motion_bwd': 0, 'pattern': 0, 'motion_type': 2, 'dct_type': 0,
                'qscale_code': FILL_QSCALE, 'cbp': 63, 'field_select': 0,
                'motion_code': [0] * 8, 'motion_residual': [0] * 8, 'motion_code_msb': 0,
                'tokens': tokens,
            }
            mb['blocks'] = inverse_quantize(tokens, _mbinfo(pic, mb), pic, self.qmat)
            picture.mbs.append(mb)
            first = 0
            x += 1
            if x == width:
                x, y = 0, y + 1

    def feed_access_unit(self, chan, data):
        """Pictures delivered from one tag run of channel chan."""
        out = []
        if chan > 2:
            self.events.append('ERR')
            self.errors += 1
            return out
        state = self.channels[chan]
        r = BitReader(data)
        picture = None
        started = False
        header = None
        expect = None
        expected_row = 0
        try:
            while True:
                code = r.next_start_code()
                if started and (code is None or not 0x01 <= code <= 0xAF):
                    if expected_row != picture.pic['mb_height']:
                        raise StreamError('picture ends early')
                    self.events.append('END')
                    out.append(picture)
                    picture = None
                    started = False
                if code is None:
                    if header is not None or expect is not None:
                        raise StreamError('access unit ends in the headers')
                    return out
                if header is not None and expect is None and code not in (0xB2, 0xB5) \
                        and not 0x01 <= code <= 0xAF:
                    raise StreamError('picture without slices')
                if expect == 'seq_ext' and code != 0xB5:
                    raise StreamError('sequence extension missing')
                if expect == 'pic_ext' and code != 0xB5:
                    raise StreamError('picture coding extension missing')
                if code == 0xB3:
                    self._sequence_header(r, chan, state)
                    expect = 'seq_ext'
                elif code == 0xB5:
                    ext_id = r.get(4)
                    if expect == 'seq_ext':
                        if ext_id != 1:
                            raise StreamError('sequence extension missing')
                        self._sequence_extension(r, state)
                        expect = None
                    elif expect == 'pic_ext':
                        if ext_id != 8:
                            raise StreamError('picture coding extension missing')
                        self._picture_extension(r, header)
                        expect = None
                        if not self._accept(state, header):
                            return out
                    elif ext_id not in (2, 4, 7):
                        raise StreamError('unsupported extension %d' % ext_id)
                elif code == 0xB8:
                    r.get(25)
                    closed = r.get(1)
                    r.get(1)
                    state.closed_gop = closed
                    state.gop_start = True
                    if closed:
                        state.idr_pending = True
                elif code == 0x00:
                    if not state.seq_valid:
                        raise StreamError('picture without sequence header')
                    header = self._picture_header(r, chan, state)
                    expect = 'pic_ext'
                elif 0x01 <= code <= 0xAF:
                    if header is None and not started:
                        raise StreamError('slice outside a picture')
                    if not started:
                        picture = Picture(self._deliver(state, header))
                        header = None
                        started = True
                        expected_row = 0
                    mb_y = code - 1
                    if mb_y != expected_row:
                        raise StreamError('slice row out of order')
                    qscale_code = r.get(5)
                    if qscale_code == 0:
                        raise StreamError('quantiser_scale_code 0')
                    if r.peek(1):
                        r.get(9)
                        while r.peek(1):
                            r.get(9)
                    r.get(1)
                    status = self._slice(r, picture, mb_y, qscale_code)
                    if status == SLICE_ROW_END:
                        expected_row += 1
                elif code == 0xB2:
                    pass
                elif code == 0xB7:
                    state.seq_valid = False
                    state.seq_end = True
                else:
                    raise StreamError('unexpected start code %02x' % code)
        except StreamError:
            self._error(state, picture if started else None, out)
            return out

    def _slice(self, r, picture, mb_y, qscale_code):
        pic = picture.pic

        def emit(mb):
            picture.mbs.append(mb)

        parser = SliceParser(r, pic, emit)
        first = len(picture.mbs)
        first_x = 0
        if picture.mbs and picture.mbs[-1]['mb_y'] == mb_y:
            first_x = picture.mbs[-1]['mb_x'] + 1
        try:
            return parser.parse(mb_y, qscale_code, first_x)
        finally:
            for mb in picture.mbs[first:]:
                mb['blocks'] = inverse_quantize(mb['tokens'], _mbinfo(pic, mb), pic, self.qmat)

    def _sequence_header(self, r, chan, state):
        horizontal = r.get(12)
        vertical = r.get(12)
        r.get(4)
        r.get(4)
        r.get(18)
        r.get(1)
        r.get(10)
        r.get(1)
        matrices = []
        for m in range(2):
            if r.get(1):
                matrices.append([r.get(8) for _ in range(64)])
            else:
                matrices.append(tf.DEFAULT_INTRA_ZIGZAG if m == 0 else tf.DEFAULT_NON_INTRA_ZIGZAG)
        for m, matrix in enumerate(matrices):
            for j, word in enumerate(tf.qmat_words(matrix)):
                self.qmat[tf.qmat_address(chan, m, 2 * j)] = word
        state.seq_valid = False
        state.horizontal = horizontal
        state.vertical = vertical
        state.seq_start = True

    def _sequence_extension(self, r, state):
        r.get(8)
        progressive = r.get(1)
        chroma = r.get(2)
        horizontal = (r.get(2) << 12) | state.horizontal
        vertical = (r.get(2) << 12) | state.vertical
        if chroma != 1:
            raise StreamError('chroma format not 4:2:0')
        mb_width = (horizontal + 15) >> 4
        if progressive:
            mb_height = (vertical + 15) >> 4
        else:
            mb_height = 2 * ((vertical + 31) >> 5)
        if not 1 <= mb_width <= MB_WIDTH_MAX or not 1 <= mb_height <= MB_HEIGHT_MAX:
            raise StreamError('picture size')
        # A new sequence takes effect at an IDR picture, as after a stream
        # error, while a repeated header of the same size changes nothing
        if state.seq_end or (mb_width, mb_height) != (state.mb_width, state.mb_height):
            state.anchors = 0
            state.idr_pending = True
        state.seq_end = False
        state.mb_width = mb_width
        state.mb_height = mb_height
        state.seq_valid = True

    def _picture_header(self, r, chan, state):
        temporal_reference = r.get(10)
        coding = r.get(3)
        r.get(16)
        if coding not in (PIC_I, PIC_P, PIC_B):
            raise StreamError('picture coding type %d' % coding)
        return {'chan': chan, 'coding_type': coding, 'temporal_reference': temporal_reference,
                'mb_width': state.mb_width, 'mb_height': state.mb_height}

    def _picture_extension(self, r, header):
        f = [r.get(4) for _ in range(4)]
        header['f_code_fwd_h'], header['f_code_fwd_v'] = f[0], f[1]
        header['f_code_bwd_h'], header['f_code_bwd_v'] = f[2], f[3]
        header['intra_dc_precision'] = r.get(2)
        structure = r.get(2)
        r.get(1)
        header['frame_pred_frame_dct'] = r.get(1)
        header['concealment_motion_vectors'] = r.get(1)
        header['q_scale_type'] = r.get(1)
        header['intra_vlc_format'] = r.get(1)
        header['alternate_scan'] = r.get(1)
        if structure != 3:
            raise StreamError('field picture')
        coding = header['coding_type']
        used = []
        if coding != PIC_I or header['concealment_motion_vectors']:
            used += f[0:2]
        if coding == PIC_B:
            used += f[2:4]
        if any(not 1 <= v <= 9 for v in used):
            raise StreamError('f_code out of range')

    def _accept(self, state, header):
        coding = header['coding_type']
        if coding == PIC_P and state.anchors == 0:
            return False
        if coding == PIC_B and state.anchors < 2:
            return False
        return True

    def _deliver(self, state, header):
        coding = header['coding_type']
        idr = coding == PIC_I and state.idr_pending
        if idr:
            frame_num = 0
            state.frame_num = 1
            state.anchors = 2 if state.closed_gop else 1
            state.idr_pending = False
        else:
            frame_num = state.frame_num
            if coding != PIC_B:
                state.frame_num = (state.frame_num + 1) & 0xFF
                state.anchors = min(2, state.anchors + 1)
        pic = dict(header)
        pic['frame_num'] = frame_num
        pic['idr'] = int(idr)
        pic['sequence_start'] = int(state.seq_start)
        pic['gop_start'] = int(state.gop_start)
        state.seq_start = False
        state.gop_start = False
        return pic


def _mbinfo(pic, mb):
    return {'chan': pic['chan'], 'mb_x': mb['mb_x'], 'mb_y': mb['mb_y'], 'intra': mb['intra'],
            'dct_type': mb['dct_type'], 'cbp': mb['cbp'], 'qscale_code': mb['qscale_code'],
            'slice_first': mb['slice_first']}


def mbinfo(pic, mb):
    return _mbinfo(pic, mb)


def parse_stream(data, chan):
    """Pictures of one channel's byte stream, taken as one tag run."""
    front = FrontEnd()
    return front.feed_access_unit(chan, data)
