.. ==============================================================
.. output.rst   Core control and NAL packer
.. ==============================================================

Core control and NAL packer
===========================

1 Design
--------

``xcd_core_ctrl`` admits one picture of one channel at a time into the
pipeline, derives its slice parameters and keeps the status counters.
``xcd_nal`` writes the parameter sets and the slice header, appends the
coder's slice data, applies emulation prevention, and sends the Annex B byte
stream through ``u_fifo_out`` to the ``so_`` link.

The modules and their synthesized sizes in run R19 are listed in the
following table.

=================  ==========  =========  =====================================
Module             Plan cells  Synthesis  Storage
=================  ==========  =========  =====================================
``xcd_core_ctrl``  2,500       1,332      Slice record, 3 channel states,
                                          counters and status snapshot
``xcd_nal``        5,000       2,679      ``u_fifo_out`` (2P 256x32), 32-bit
                                          bit accumulator, 4-word output queue
=================  ==========  =========  =====================================

2 Picture sequencing
--------------------

The core control accepts ``pic_valid`` only when no picture is in flight and
``cfg.enable`` is set. A picture is in flight from its acceptance until
``nal_pic_done``, which the packer raises for one cycle after the last word
of the picture's access unit has passed the link, or after the packer has
withdrawn the picture (section 2.1). The channel therefore changes only at
picture boundaries. In the cycle after the acceptance, ``slice`` holds the
new record and ``sl_bin_valid``, ``sl_cabac_valid`` and ``sl_nal_valid`` rise
together. Each falls after its own transfer, and ``slice`` holds until the
next acceptance.

The acceptance also loads a copy of ``cfg`` in ``xcd_core``, which holds
until the next acceptance. The requantizer reads ``qp_offset`` and the packer
reads ``level_idc`` from this copy, so a configuration update reaches only
the pictures accepted after it. A low ``cfg.enable`` only holds back the next
acceptance, and the picture in flight is finished without a stall.

2.1 Failed pictures
~~~~~~~~~~~~~~~~~~~

A picture that fails after its offer is completed by the parser with filler
macroblocks (front-end specification, macroblock parser), so the pipeline
behind it always sees a whole picture. It is then withdrawn, because a
decoder of the output cannot use it. The rule is as follows.

* The packer keeps every word of the picture in ``u_fifo_out`` without
  reading it until the verdict. The core control registers ``pic_end`` and
  ``stream_error`` into ``pic_keep`` (``pic_end`` alone) or ``pic_drop``
  (both in the same cycle).
* On ``pic_keep`` the words are released to the link.
* On ``pic_drop`` the write pointer returns to the read pointer, the rest of
  the picture's bytes are consumed without being written, and the channel's
  ``idr_pic_id`` keeps the value it had before the picture. No word of the
  picture reaches the link.
* When the FIFO fills before the verdict, the picture is released at once
  and is sent whole, filler included, whatever the verdict. This happens
  only for a picture that fails after 1,024 bytes of its output are
  written. The model leaves such a picture out, so the test streams keep
  failed pictures below that size.

A withdrawn picture advances neither ``frame_num`` nor the picture order of
what is sent. After every stream error the header parser sets pending IDR
and clears the anchors of the channel, so the next picture that reaches the
pipeline on that channel is an IDR picture with ``frame_num`` 0 and a new
picture order base. ``frame_num`` is therefore consecutive over the
reference pictures that are output, and consecutive IDR pictures of a
channel alternate their ``idr_pic_id``. A picture that fails before its
offer never enters the pipeline and produces nothing.

2.2 Drain
~~~~~~~~~

``drain_req`` does not stop the acceptance of pictures. The stream input
stops taking words at the next access-unit boundary, and every word already
taken is transcoded and output. ``idle`` is registered and is high when the
conditions below all hold:

* no picture is in flight and none is being accepted,
* the packer is idle (no header or data byte pending, FIFO and output queue
  empty),
* the stream input is idle (link closed, FIFO, read pipeline and pin
  register empty) and the header parser is idle with no access unit open,
  and no picture is offered,
* the status (section 7) holds the live values, and no counter changes in
  the cycle.

While ``cfg.enable`` is low the third condition is waived, because no
picture can start and the taken words would hold the drain until its
timeout. The timeout of the power sequencer still bounds every drain. The
last condition makes the status that the clamps close on carry every count,
and it can hold ``idle`` low for up to 11 cycles after the others are met.

3 Slice parameters
------------------

One slice covers each picture. The fields of ``slice_t`` are given in the
following table.

================  ===============================================================
Field             Value
================  ===============================================================
``chan``          ``pic.chan``
``slice_type``    0 (P), 1 (B) or 2 (I) from ``pic.coding_type``
``slice_qp``      26; the macroblocks carry their own ``mb_qp_delta``
``frame_num``     ``pic.frame_num``: 0 at an IDR picture, otherwise one more
                  than that of the last I or P picture of the channel, modulo 256
``poc_lsb``       2 (base + ``temporal_reference``) modulo 1024
``idr``           ``pic.idr``: an I picture with pending IDR in the header parser
``sps_pps``       Equal to ``idr``
================  ===============================================================

The header parser sets ``frame_num``, ``idr`` and ``gop_start`` in
``pic_t``. The core control keeps, for each channel, a picture order base,
the largest ``temporal_reference`` since the base was set and that of the
last I or P picture. The base is set to 0 at an IDR picture and at the first
picture of a channel after reset. Any other picture starts a new GOP when
``gop_start`` is set, or when it is an I or P picture whose
``temporal_reference`` is not above that of the last I or P picture, which
covers streams without GOP headers. The base then grows by the largest
``temporal_reference`` of the old GOP plus one. Neither ``cfg.enable`` nor
``cfg.chan_enable`` acts on these values, so the picture order of a channel
rises in display order from one IDR picture to the next.

Pending IDR is set in the header parser after reset, after a stream error of
the channel, by a GOP header with ``closed_gop`` = 1, and by a sequence
header that follows a sequence end code or changes the picture size
(front-end specification, channel state and picture record). The next I
picture of the channel is then an IDR picture and carries the SPS and PPS.

4 Parameter sets and slice header
---------------------------------

The sequence parameter set uses High profile (100), all constraint flags 0,
``level_idc`` from the picture's copy of ``cfg`` (section 2), identifier 0,
4:2:0, 8-bit samples, no scaling matrices, ``log2_max_frame_num_minus4`` 4,
``pic_order_cnt_type`` 0, ``log2_max_pic_order_cnt_lsb_minus4`` 6,
``max_num_ref_frames`` 2, no gaps, the picture size from ``pic.mb_width``
and ``pic.mb_height``, ``frame_mbs_only_flag`` 1,
``direct_8x8_inference_flag`` 1, no cropping and no VUI. A 1080-line
picture is therefore sent as 1088 lines.

The picture parameter set uses identifier 0, CABAC, one slice group, one
default reference in each list, no weighted prediction, ``pic_init_qp`` and
``pic_init_qs`` 26, chroma QP offsets 0,
``deblocking_filter_control_present_flag`` 1,
``constrained_intra_pred_flag`` 1, ``transform_8x8_mode_flag`` 1 and no
scaling matrices.

The slice header fields are given in the following table in their order.

===================================  ===========================================
Field                                Value
===================================  ===========================================
``first_mb_in_slice``                0
``slice_type``                       ``slice.slice_type``
``pic_parameter_set_id``             0
``frame_num``                        8 bits
``idr_pic_id``                       IDR only: 0 and 1 alternately a channel
``pic_order_cnt_lsb``                10 bits
``direct_spatial_mv_pred_flag``      B only: 1 (no direct macroblock is used)
``num_ref_idx_active_override``      P and B: 0
``ref_pic_list_modification``        P: one flag 0; B: two flags 0
``dec_ref_pic_marking``              IDR: two flags 0; I and P: one flag 0
``cabac_init_idc``                   P and B: 0
``slice_qp_delta``                   ``slice_qp`` - 26
``disable_deblocking_filter_idc``    1
``cabac_alignment_one_bit``          Ones to the byte boundary
===================================  ===========================================

The NAL header byte is 0x67 for the SPS, 0x68 for the PPS, 0x65 for an IDR
slice, 0x61 for other I and P slices and 0x01 for B slices, which are never
references.

5 Byte stream
-------------

An access unit is the SPS and PPS (when ``sps_pps`` is set) and the slice,
each as a NAL unit behind the four-byte start code 00 00 00 01. The slice
NAL unit continues after the header and its alignment with the coder's bytes
up to ``byte_last``. Emulation prevention covers every byte after the start
code: after two zero bytes, a byte of value 0 to 3 is preceded by 0x03, and
the zero count then restarts. The count runs across the boundary between
header and slice data.

6 Output link
-------------

The link carries 32-bit words with the first byte in bits 31:24. The framing
of a word is given in the following table.

============  ==================================================================
Signal        Meaning
============  ==================================================================
``so_data``   Four bytes of the access unit, big-endian; unused bytes of the
              last word are zero
``so_keep``   1111 on every word but the last; 1000, 1100, 1110 or 1111 on the
              last for 1 to 4 valid bytes
``so_last``   The last word of the picture's access unit
``so_chan``   The picture's channel
============  ==================================================================

``so_valid``, ``so_data``, ``so_keep`` and ``so_last`` come from flip-flops,
and ``so_valid`` is gated by ``port_en``. A word transfers when ``so_valid``
and ``so_ready`` are high. Once raised, ``so_valid`` holds with stable data
until the transfer, except when ``port_en`` falls. No word moves while
``port_en`` is low, so a word offered when the clamps close is offered again
after they open. The words of a picture reach the queue only after its
verdict or once the FIFO is full (section 2.1).

7 Status
--------

``status`` holds ``busy`` (a picture in flight or the packer not idle),
``chan`` (the channel of the last slice), ``mb_count`` (macroblock headers
retired by the remapper, filler included), ``pic_count`` (``nal_pic_done``
pulses, withdrawn pictures included) and ``error_count`` (``stream_error``
pulses). When a live value differs from the
held one, the held values are updated, ``toggle`` inverts in the next cycle,
and the held values then stay unchanged for at least nine cycles.

8 Verification
--------------

``tests/units/output/run`` runs the core control and the packer together
against ``model/xcd_model/control.py`` and ``nal.py`` on streams of 24
pictures of three channels (GOPs of I, P and B pictures, new sequences,
sizes of 1 to 120 macroblocks), with slice data that is random or made of
zero runs for emulation prevention. It checks every slice record and every
link word with its framing, that ``so_valid`` holds until ``so_ready``, that
no picture is accepted before the previous one has left, the status timing
and counts, and the drain, with the link ready all the time and 25% of the
time, coder bytes at full and 60% rate, and ``port_en`` pauses. Every
picture gets its ``pic_end`` once the packer holds its slice. At the end
``drain_req`` is raised with the front end reported busy, and ``idle`` must
stay low until the front end reports idle. Withdrawal is checked by the
top-level testbench (malformed run).
