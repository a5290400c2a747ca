# Revision ties without bit 12
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN revision_ties ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 20000 ) ;
COMPONENTS 45 ;
    - u_core.u_registers.u_revision.g_bit[0].g_low.u_drive sg13g2_tielo + PLACED ( 20000 0 ) N ;
    - u_core.u_registers.u_revision.g_bit[0].g_low.u_other sg13g2_tiehi + PLACED ( 21920 0 ) N ;
    - u_core.u_registers.u_read[0] sg13g2_buf_1 + PLACED ( 25760 0 ) N ;
    - u_core.u_registers.u_revision.g_bit[1].g_high.u_drive sg13g2_tiehi + PLACED ( 20000 3780 ) FS ;
    - u_core.u_registers.u_revision.g_bit[1].g_high.u_other sg13g2_tielo + PLACED ( 21920 3780 ) FS ;
    - u_core.u_registers.u_read[1] sg13g2_buf_1 + PLACED ( 25760 3780 ) FS ;
    - u_core.u_registers.u_revision.g_bit[2].g_low.u_drive sg13g2_tielo + PLACED ( 20000 7560 ) N ;
    - u_core.u_registers.u_revision.g_bit[2].g_low.u_other sg13g2_tiehi + PLACED ( 21920 7560 ) N ;
    - u_core.u_registers.u_read[2] sg13g2_buf_1 + PLACED ( 25760 7560 ) N ;
    - u_core.u_registers.u_revision.g_bit[3].g_low.u_drive sg13g2_tielo + PLACED ( 20000 11340 ) FS ;
    - u_core.u_registers.u_revision.g_bit[3].g_low.u_other sg13g2_tiehi + PLACED ( 21920 11340 ) FS ;
    - u_core.u_registers.u_read[3] sg13g2_buf_1 + PLACED ( 25760 11340 ) FS ;
    - u_core.u_registers.u_revision.g_bit[4].g_low.u_drive sg13g2_tielo + PLACED ( 40000 0 ) N ;
    - u_core.u_registers.u_revision.g_bit[4].g_low.u_other sg13g2_tiehi + PLACED ( 41920 0 ) N ;
    - u_core.u_registers.u_read[4] sg13g2_buf_1 + PLACED ( 45760 0 ) N ;
    - u_core.u_registers.u_revision.g_bit[5].g_low.u_drive sg13g2_tielo + PLACED ( 40000 3780 ) FS ;
    - u_core.u_registers.u_revision.g_bit[5].g_low.u_other sg13g2_tiehi + PLACED ( 41920 3780 ) FS ;
    - u_core.u_registers.u_read[5] sg13g2_buf_1 + PLACED ( 45760 3780 ) FS ;
    - u_core.u_registers.u_revision.g_bit[6].g_low.u_drive sg13g2_tielo + PLACED ( 40000 7560 ) N ;
    - u_core.u_registers.u_revision.g_bit[6].g_low.u_other sg13g2_tiehi + PLACED ( 41920 7560 ) N ;
    - u_core.u_registers.u_read[6] sg13g2_buf_1 + PLACED ( 45760 7560 ) N ;
    - u_core.u_registers.u_revision.g_bit[7].g_low.u_drive sg13g2_tielo + PLACED ( 40000 11340 ) FS ;
    - u_core.u_registers.u_revision.g_bit[7].g_low.u_other sg13g2_tiehi + PLACED ( 41920 11340 ) FS ;
    - u_core.u_registers.u_read[7] sg13g2_buf_1 + PLACED ( 45760 11340 ) FS ;
    - u_core.u_registers.u_revision.g_bit[8].g_high.u_drive sg13g2_tiehi + PLACED ( 60000 0 ) N ;
    - u_core.u_registers.u_revision.g_bit[8].g_high.u_other sg13g2_tielo + PLACED ( 61920 0 ) N ;
    - u_core.u_registers.u_read[8] sg13g2_buf_1 + PLACED ( 65760 0 ) N ;
    - u_core.u_registers.u_revision.g_bit[9].g_low.u_drive sg13g2_tielo + PLACED ( 60000 3780 ) FS ;
    - u_core.u_registers.u_revision.g_bit[9].g_low.u_other sg13g2_tiehi + PLACED ( 61920 3780 ) FS ;
    - u_core.u_registers.u_read[9] sg13g2_buf_1 + PLACED ( 65760 3780 ) FS ;
    - u_core.u_registers.u_revision.g_bit[10].g_low.u_drive sg13g2_tielo + PLACED ( 60000 7560 ) N ;
    - u_core.u_registers.u_revision.g_bit[10].g_low.u_other sg13g2_tiehi + PLACED ( 61920 7560 ) N ;
    - u_core.u_registers.u_read[10] sg13g2_buf_1 + PLACED ( 65760 7560 ) N ;
    - u_core.u_registers.u_revision.g_bit[11].g_low.u_drive sg13g2_tielo + PLACED ( 60000 11340 ) FS ;
    - u_core.u_registers.u_revision.g_bit[11].g_low.u_other sg13g2_tiehi + PLACED ( 61920 11340 ) FS ;
    - u_core.u_registers.u_read[11] sg13g2_buf_1 + PLACED ( 65760 11340 ) FS ;
    - u_core.u_registers.u_revision.g_bit[13].g_low.u_drive sg13g2_tielo + PLACED ( 80000 3780 ) FS ;
    - u_core.u_registers.u_revision.g_bit[13].g_low.u_other sg13g2_tiehi + PLACED ( 81920 3780 ) FS ;
    - u_core.u_registers.u_read[13] sg13g2_buf_1 + PLACED ( 85760 3780 ) FS ;
    - u_core.u_registers.u_revision.g_bit[14].g_low.u_drive sg13g2_tielo + PLACED ( 80000 7560 ) N ;
    - u_core.u_registers.u_revision.g_bit[14].g_low.u_other sg13g2_tiehi + PLACED ( 81920 7560 ) N ;
    - u_core.u_registers.u_read[14] sg13g2_buf_1 + PLACED ( 85760 7560 ) N ;
    - u_core.u_registers.u_revision.g_bit[15].g_low.u_drive sg13g2_tielo + PLACED ( 80000 11340 ) FS ;
    - u_core.u_registers.u_revision.g_bit[15].g_low.u_other sg13g2_tiehi + PLACED ( 81920 11340 ) FS ;
    - u_core.u_registers.u_read[15] sg13g2_buf_1 + PLACED ( 85760 11340 ) FS ;
END COMPONENTS
NETS 15 ;
    - u_core.u_registers.revision[0] ( u_core.u_registers.u_revision.g_bit[0].g_low.u_drive L_LO ) ( u_core.u_registers.u_read[0] A ) + USE SIGNAL ;
    - u_core.u_registers.revision[1] ( u_core.u_registers.u_revision.g_bit[1].g_high.u_drive L_HI ) ( u_core.u_registers.u_read[1] A ) + USE SIGNAL ;
    - u_core.u_registers.revision[2] ( u_core.u_registers.u_revision.g_bit[2].g_low.u_drive L_LO ) ( u_core.u_registers.u_read[2] A ) + USE SIGNAL ;
    - u_core.u_registers.revision[3] ( u_core.u_registers.u_revision.g_bit[3].g_low.u_drive L_LO ) ( u_core.u_registers.u_read[3] A ) + USE SIGNAL ;
    - u_core.u_registers.revision[4] ( u_core.u_registers.u_revision.g_bit[4].g_low.u_drive L_LO ) ( u_core.u_registers.u_read[4] A ) + USE SIGNAL ;
    - u_core.u_registers.revision[5] ( u_core.u_registers.u_revision.g_bit[5].g_low.u_drive L_LO ) ( u_core.u_registers.u_read[5] A ) + USE SIGNAL ;
    - u_core.u_registers.revision[6] ( u_core.u_registers.u_revision.g_bit[6].g_low.u_drive L_LO ) ( u_core.u_registers.u_read[6] A ) + USE SIGNAL ;
    - u_core.u_registers.revision[7] ( u_core.u_registers.u_revision.g_bit[7].g_low.u_drive L_LO ) ( u_core.u_registers.u_read[7] A ) + USE SIGNAL ;
    - u_core.u_registers.revision[8] ( u_core.u_registers.u_revision.g_bit[8].g_high.u_drive L_HI ) ( u_core.u_registers.u_read[8] A ) + USE SIGNAL ;
    - u_core.u_registers.revision[9] ( u_core.u_registers.u_revision.g_bit[9].g_low.u_drive L_LO ) ( u_core.u_registers.u_read[9] A ) + USE SIGNAL ;
    - u_core.u_registers.revision[10] ( u_core.u_registers.u_revision.g_bit[10].g_low.u_drive L_LO ) ( u_core.u_registers.u_read[10] A ) + USE SIGNAL ;
    - u_core.u_registers.revision[11] ( u_core.u_registers.u_revision.g_bit[11].g_low.u_drive L_LO ) ( u_core.u_registers.u_read[11] A ) + USE SIGNAL ;
    - u_core.u_registers.revision[13] ( u_core.u_registers.u_revision.g_bit[13].g_low.u_drive L_LO ) ( u_core.u_registers.u_read[13] A ) + USE SIGNAL ;
    - u_core.u_registers.revision[14] ( u_core.u_registers.u_revision.g_bit[14].g_low.u_drive L_LO ) ( u_core.u_registers.u_read[14] A ) + USE SIGNAL ;
    - u_core.u_registers.revision[15] ( u_core.u_registers.u_revision.g_bit[15].g_low.u_drive L_LO ) ( u_core.u_registers.u_read[15] A ) + USE SIGNAL ;
END NETS
END DESIGN
