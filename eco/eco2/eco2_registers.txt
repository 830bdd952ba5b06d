# spare instance              register it holds after ECO 2
spare_g23_sdfh_0              u_seqchk.crc_check_off_late$_DFF_P_
