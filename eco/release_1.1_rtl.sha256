fcb91e2502e863022969e360be0d575c091f00445abc5696902baad4b2cfa019  rtl/itm_sram_256x128.sv
ac0b55919cdf0806c6c36556079b67a906a474f77921043165716f8fa44bfc73  rtl/itm_clock_gate.sv
753fdc99ab38b120b28b1ae6dc8459af1d15be60c632b8837c4ea32063ba755d  rtl/itm_sync.sv
600d5f90f323b8bc635e38eca4b3581b0fc8c99782ed35bcfe99828bdc462bb7  rtl/itm_reset_sync.sv
988c41f83d4fd7873ced9e519052640b58ce97d73baa8bd6a850650220200428  rtl/itm_pwl_expander.sv
ca03dc66f2dcd2ed9e47573f0c6599c5f9b5ecf0e63d94fd5e0b403e981805ec  rtl/itm_gain_apply.sv
6b7cf32064f59ee86ae2736bc820b8bccff32534d8ccc885987172a671aeec45  rtl/itm_chroma_scale.sv
7ec2b26a8e198f9bcc27623db1698510b27fbd9bb5c3aaaba059f4b94de783ab  rtl/itm_color_matrix.sv
4a7b68da8e6a0dcfeef7add54b0ce24fb83b4bd56d06b6322c5bd95d15f8e39a  rtl/itm_lane.sv
1b5cd09cdb5bcda51a815669f0b6ca03cff083d90bda32f5282f257bc716522e  rtl/itm_window_filter.sv
268804f47b637f1054da101d429d42bfc0e1678167d8b60cf1f62baf16ae8ae3  rtl/itm_luma_linebuf.sv
cc0cc56ca9be5e4c15d929673f0e357f14c985383afefcabd2c151cd6b960297  rtl/itm_pixel_linebuf.sv
ae9dfee4ba4611188e7523ccf777f91f6579f09aab1f7c44593578a0b65b5ccb  rtl/itm_frame_timing.sv
8b39483cff24789b6a3c7106a2f8fcc8eab069b49529404045fe72aefcd99cf0  rtl/itm_ring_node.sv
8c5d353a78450d8c91df932a9bf3bef255543d4eaff113887f06fb39df9b01bf  rtl/itm_shadow_bank.sv
89e221e23a59ef82b67e675abb2d2c456934d920613982ac0b438a789ac1b40f  rtl/itm_table_bank.sv
aa2154109d7702d6b813d909c142b4438b88f9c708e5d77c0bfb792c273dcfe3  rtl/itm_fabric_pipe.sv
3108e5b034d40ccec7ee9d137a03d71fcf2a926200de3a9c7614f0d0bcbce0a4  rtl/itm.sv
