# written by eco/error_mask/changes.py: the error mask of release 1.3 on spare cells
# 14 ao22, 13 aoi22, 18 buf, 8 flop, 14 inv, 13 nand2, 22 nor2, 21 oai22
avoid spare_c3_r0_ao22_1

group report_0
# a masked class keeps its bit unless cleared or reset: D = (next & ~mask) | (bit & ~clear & ~reset),
# or the event itself is masked where it enters the next state
gate report_mask_0 ao22 A1=_046574_ A2=mask_far_0 B1=net482 B2=hold_west Y=report_next_0
move u_error.err_report[0]$_SDFF_PP0_/D report_next_0

group report_1
gate report_mask_1 ao22 A1=_046951_ A2=mask_far_1 B1=net483 B2=hold_west Y=report_next_1
move u_error.err_report[1]$_SDFF_PP0_/D report_next_1

group report_2
gate report_event_2 ao22 A1=_037764_ A2=mask_far_2 B1=0 B2=0 Y=report_event_2
move _087312_/B2 report_event_2

group report_3
gate report_bit_3 inv A=_005518_ Y=report_bit_3
gate report_mask_3 ao22 A1=_046523_ A2=mask_far_3 B1=report_bit_3 B2=hold_east Y=report_next_3
move u_error.err_report[3]$_SDFF_PP0_/D report_next_3

group report_4
gate report_bit_4 inv A=_005519_ Y=report_bit_4
gate report_mask_4 ao22 A1=_047098_ A2=mask_far_4 B1=report_bit_4 B2=hold_east Y=report_next_4
move u_error.err_report[4]$_SDFF_PP0_/D report_next_4

group report_5
gate report_mask_5 ao22 A1=_045360_ A2=mask_far_5 B1=net487 B2=hold_west Y=report_next_5
move u_error.err_report[5]$_SDFF_PP0_/D report_next_5

group report_6
gate report_bit_6 inv A=_005521_ Y=report_bit_6
gate report_mask_6 ao22 A1=_046345_ A2=mask_far_6 B1=report_bit_6 B2=hold_east Y=report_next_6
move u_error.err_report[6]$_SDFF_PP0_/D report_next_6

group report_7
gate report_mask_7 ao22 A1=_045361_ A2=mask_far_7 B1=net491 B2=hold_west Y=report_next_7
move u_error.err_report[7]$_SDFF_PP0_/D report_next_7

group hold_west
gate hold_west nor2 A=net1836 B=net3393 Y=hold_west

group hold_east
gate hold_east nor2 A=net1836 B=net3393 Y=hold_east

group fire
gate fire_n_raw inv A=net5906 Y=fire_n_raw
gate fire_or_reset_raw nand2 A=fire_n_raw B=net3424 Y=fire_or_reset_raw
gate fire_n buf A=fire_n_raw Y=fire_n
gate fire_or_reset buf A=fire_or_reset_raw Y=fire_or_reset

group mask_0_low
# mask_next = fire & any select ? value of the highest selected slot : mask, 0 in reset
gate mask_0_0_value inv A=net515 Y=mask_0_0_value
gate mask_0_0 oai22 A1=select_0_n A2=mask_0_0_value B1=select_0_p B2=mask_far_0 Y=mask_0_0
gate mask_0_1 aoi22 A1=select_1_p A2=net8532 B1=select_1_n B2=mask_0_0 Y=mask_0_1

group mask_0
gate mask_0_2 oai22 A1=select_2_n A2=_024888_ B1=select_2_p B2=mask_0_1 Y=mask_0_2
gate mask_0_3 aoi22 A1=select_3_p A2=net597 B1=select_3_n B2=mask_0_2 Y=mask_0_3
gate mask_next_0 oai22 A1=fire_n A2=mask_0_3 B1=fire_or_reset B2=mask_n_0 Y=mask_next_0
gate u_error.mask[0] flop D=mask_next_0 SI=scan SE=scan QN=mask_n_0
gate mask_far_0 buf A=mask_n_0 Y=mask_far_0

group mask_1_low
gate mask_1_0 oai22 A1=select_0_n A2=_024821_ B1=select_0_p B2=mask_far_1 Y=mask_1_0
gate mask_1_1 aoi22 A1=select_1_p A2=net518 B1=select_1_n B2=mask_1_0 Y=mask_1_1

group mask_1
gate mask_1_2 oai22 A1=select_2_n A2=net8574 B1=select_2_p B2=mask_1_1 Y=mask_1_2
gate mask_1_3 aoi22 A1=select_3_p A2=net598 B1=select_3_n B2=mask_1_2 Y=mask_1_3
gate mask_next_1 oai22 A1=fire_n A2=mask_1_3 B1=fire_or_reset B2=mask_n_1 Y=mask_next_1
gate u_error.mask[1] flop D=mask_next_1 SI=scan SE=scan QN=mask_n_1
gate mask_far_1 buf A=mask_n_1 Y=mask_far_1

group mask_2_low
gate mask_2_0 oai22 A1=select_0_n A2=net5366 B1=select_0_p B2=mask_far_2 Y=mask_2_0
gate mask_2_1 aoi22 A1=select_1_p A2=_024855_ B1=select_1_n B2=mask_2_0 Y=mask_2_1

group mask_2
gate mask_2_2 oai22 A1=select_2_n A2=net561 B1=select_2_p B2=mask_2_1 Y=mask_2_2
gate mask_2_3 aoi22 A1=select_3_p A2=net564 B1=select_3_n B2=mask_2_2 Y=mask_2_3
gate mask_next_2 oai22 A1=fire_n A2=mask_2_3 B1=fire_or_reset B2=mask_n_2 Y=mask_next_2
gate u_error.mask[2] flop D=mask_next_2 SI=scan SE=scan QN=mask_n_2
gate mask_far_2 buf A=mask_n_2 Y=mask_far_2

group mask_3_low
gate mask_3_0 oai22 A1=select_0_n A2=_024824_ B1=select_0_p B2=mask_far_3 Y=mask_3_0
gate mask_3_1 aoi22 A1=select_1_p A2=_024859_ B1=select_1_n B2=mask_3_0 Y=mask_3_1

group mask_3
gate mask_3_2 oai22 A1=select_2_n A2=_024895_ B1=select_2_p B2=mask_3_1 Y=mask_3_2
gate mask_3_3 aoi22 A1=select_3_p A2=_024932_ B1=select_3_n B2=mask_3_2 Y=mask_3_3
gate mask_next_3 oai22 A1=fire_n A2=mask_3_3 B1=fire_or_reset B2=mask_n_3 Y=mask_next_3
gate u_error.mask[3] flop D=mask_next_3 SI=scan SE=scan QN=mask_n_3
gate mask_far_3 buf A=mask_n_3 Y=mask_far_3

group mask_4_low
gate mask_4_0_value inv A=net5363 Y=mask_4_0_value
gate mask_4_0 oai22 A1=select_0_n A2=mask_4_0_value B1=select_0_p B2=mask_far_4 Y=mask_4_0
gate mask_4_1 aoi22 A1=select_1_p A2=net505 B1=select_1_n B2=mask_4_0 Y=mask_4_1

group mask_4
gate mask_4_2 oai22 A1=select_2_n A2=_024898_ B1=select_2_p B2=mask_4_1 Y=mask_4_2
gate mask_4_3 aoi22 A1=select_3_p A2=_024934_ B1=select_3_n B2=mask_4_2 Y=mask_4_3
gate mask_next_4 oai22 A1=fire_n A2=mask_4_3 B1=fire_or_reset B2=mask_n_4 Y=mask_next_4
gate u_error.mask[4] flop D=mask_next_4 SI=scan SE=scan QN=mask_n_4
gate mask_far_4 buf A=mask_n_4 Y=mask_far_4

group mask_5_low
gate mask_5_0 oai22 A1=select_0_n A2=_024827_ B1=select_0_p B2=mask_far_5 Y=mask_5_0
gate mask_5_1 ao22 A1=select_1_p A2=_024861_ B1=select_1_n B2=mask_5_0 Y=mask_5_1

group mask_5
gate mask_5_2 ao22 A1=select_2_p A2=net563 B1=select_2_n B2=mask_5_1 Y=mask_5_2
gate mask_5_3 aoi22 A1=select_3_p A2=_024935_ B1=select_3_n B2=mask_5_2 Y=mask_5_3
gate mask_next_5 oai22 A1=fire_n A2=mask_5_3 B1=fire_or_reset B2=mask_n_5 Y=mask_next_5
gate u_error.mask[5] flop D=mask_next_5 SI=scan SE=scan QN=mask_n_5
gate mask_far_5 buf A=mask_n_5 Y=mask_far_5

group mask_6_low
gate mask_6_0_value inv A=_024828_ Y=mask_6_0_value
gate mask_6_0 oai22 A1=select_0_n A2=mask_6_0_value B1=select_0_p B2=mask_far_6 Y=mask_6_0
gate mask_6_1 ao22 A1=select_1_p A2=_024863_ B1=select_1_n B2=mask_6_0 Y=mask_6_1

group mask_6
gate mask_6_2 ao22 A1=select_2_p A2=_024900_ B1=select_2_n B2=mask_6_1 Y=mask_6_2
gate mask_6_3 aoi22 A1=select_3_p A2=_024936_ B1=select_3_n B2=mask_6_2 Y=mask_6_3
gate mask_next_6 oai22 A1=fire_n A2=mask_6_3 B1=fire_or_reset B2=mask_n_6 Y=mask_next_6
gate u_error.mask[6] flop D=mask_next_6 SI=scan SE=scan QN=mask_n_6
gate mask_far_6 buf A=mask_n_6 Y=mask_far_6

group mask_7_low
gate mask_7_0_value inv A=_024829_ Y=mask_7_0_value
gate mask_7_0 oai22 A1=select_0_n A2=mask_7_0_value B1=select_0_p B2=mask_far_7 Y=mask_7_0
gate mask_7_1 ao22 A1=select_1_p A2=_024864_ B1=select_1_n B2=mask_7_0 Y=mask_7_1

group mask_7
gate mask_7_2 ao22 A1=select_2_p A2=_024901_ B1=select_2_n B2=mask_7_1 Y=mask_7_2
gate mask_7_3 aoi22 A1=select_3_p A2=_024937_ B1=select_3_n B2=mask_7_2 Y=mask_7_3
gate mask_next_7 oai22 A1=fire_n A2=mask_7_3 B1=fire_or_reset B2=mask_n_7 Y=mask_next_7
gate u_error.mask[7] flop D=mask_next_7 SI=scan SE=scan QN=mask_n_7
gate mask_far_7 buf A=mask_n_7 Y=mask_far_7

group select_0
gate select_0_1_0 nor2 A=_024814_ B=_024816_ Y=select_0_1_0
gate select_0_1_1 nor2 A=_024817_ B=_024481_ Y=select_0_1_1
gate select_0_1_2 nand2 A=_024812_ B=_024486_ Y=select_0_1_2
gate select_0_2_0 nor2 A=select_0_1_2 B=net9437 Y=select_0_2_0
gate select_0_2_1 nand2 A=select_0_1_0 B=select_0_1_1 Y=select_0_2_1
gate select_0_3_inv inv A=select_0_2_0 Y=select_0_3_inv
gate select_0_3_0 nor2 A=select_0_2_1 B=select_0_3_inv Y=select_0_3_0
gate select_0_raw_n inv A=select_0_3_0 Y=select_0_raw_n
gate select_0_p buf A=select_0_3_0 Y=select_0_p
gate select_0_n buf A=select_0_raw_n Y=select_0_n

group select_1
gate select_1_1_0 nor2 A=net5368 B=_024494_ Y=select_1_1_0
gate select_1_1_1 nor2 A=_024844_ B=_024846_ Y=select_1_1_1
gate select_1_1_2 nand2 A=_030229_ B=net8736 Y=select_1_1_2
gate select_1_2_0 nand2 A=select_1_1_0 B=select_1_1_1 Y=select_1_2_0
gate select_1_3_0 nor2 A=select_1_2_0 B=select_1_1_2 Y=select_1_3_0
gate select_1_raw_n inv A=select_1_3_0 Y=select_1_raw_n
gate select_1_p buf A=select_1_3_0 Y=select_1_p
gate select_1_n buf A=select_1_raw_n Y=select_1_n

group select_2
gate select_2_1_0 nor2 A=_030230_ B=_024886_ Y=select_2_1_0
gate select_2_1_1 nor2 A=_024484_ B=_024881_ Y=select_2_1_1
gate select_2_1_2 nand2 A=_024883_ B=_024885_ Y=select_2_1_2
gate select_2_2_0 nand2 A=select_2_1_0 B=select_2_1_1 Y=select_2_2_0
gate select_2_3_0 nor2 A=select_2_2_0 B=select_2_1_2 Y=select_2_3_0
gate select_2_raw_n inv A=select_2_3_0 Y=select_2_raw_n
gate select_2_p buf A=select_2_3_0 Y=select_2_p
gate select_2_n buf A=select_2_raw_n Y=select_2_n

group select_3
gate select_3_1_0 nor2 A=_030192_ B=_030231_ Y=select_3_1_0
gate select_3_1_1 nor2 A=_024925_ B=_024919_ Y=select_3_1_1
gate select_3_1_2 nor2 A=_024921_ B=_024924_ Y=select_3_1_2
gate select_3_2_0 nand2 A=select_3_1_0 B=select_3_1_1 Y=select_3_2_0
gate select_3_3_inv inv A=select_3_1_2 Y=select_3_3_inv
gate select_3_3_0 nor2 A=select_3_2_0 B=select_3_3_inv Y=select_3_3_0
gate select_3_raw_n inv A=select_3_3_0 Y=select_3_raw_n
gate select_3_p buf A=select_3_3_0 Y=select_3_p
gate select_3_n buf A=select_3_raw_n Y=select_3_n

group illegal_0
# class 5 of the group without its command 7 packets, in place of the old class-5 event
gate illegal_0_n nand2 A=_045049_ B=_030460_ Y=illegal_0_n
gate illegal_0 nor2 A=illegal_0_n B=select_0_3_0 Y=illegal_0
gate illegal_1_n nand2 A=_045154_ B=_030479_ Y=illegal_1_n
gate illegal_1 nor2 A=illegal_1_n B=select_1_3_0 Y=illegal_1
gate illegal_none_0 nor2 A=illegal_0 B=illegal_1 Y=illegal_none_0

group illegal_1
gate illegal_2_n nand2 A=net5556 B=_030475_ Y=illegal_2_n
gate illegal_2 nor2 A=illegal_2_n B=select_2_3_0 Y=illegal_2
gate illegal_3_n nand2 A=_045183_ B=_030468_ Y=illegal_3_n
gate illegal_3 nor2 A=illegal_3_n B=select_3_3_0 Y=illegal_3
gate illegal_none_1 nor2 A=illegal_2 B=illegal_3 Y=illegal_none_1
gate illegal_any nand2 A=illegal_none_0 B=illegal_none_1 Y=illegal_any
move _086128_/B2 illegal_any
