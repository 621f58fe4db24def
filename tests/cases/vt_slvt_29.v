module vt_slvt_29 (a, y);
  input a;
  output y;

  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire n7;
  wire n8;
  wire n9;
  wire n10;
  wire n11;
  wire n12;
  wire n13;
  wire n14;
  wire n15;
  wire n16;
  wire n17;
  wire n18;
  wire n19;
  wire n20;
  wire n21;
  wire n22;
  wire n23;
  wire n24;
  wire n25;
  wire n26;
  wire n27;
  wire n28;
  wire n29;
  wire n30;
  wire n31;
  wire n32;
  wire n33;
  wire n34;
  wire n35;
  wire n36;
  wire n37;
  wire n38;
  wire n39;
  wire n40;
  wire n41;
  wire n42;
  wire n43;
  wire n44;
  wire n45;
  wire n46;
  wire n47;
  wire n48;
  wire n49;
  wire n50;
  wire n51;
  wire n52;
  wire n53;
  wire n54;
  wire n55;
  wire n56;
  wire n57;
  wire n58;
  wire n59;
  wire n60;
  wire n61;
  wire n62;
  wire n63;
  wire n64;
  wire n65;
  wire n66;
  wire n67;
  wire n68;
  wire n69;
  wire n70;
  wire n71;
  wire n72;
  wire n73;
  wire n74;
  wire n75;
  wire n76;
  wire n77;
  wire n78;
  wire n79;
  wire n80;
  wire n81;
  wire n82;
  wire n83;
  wire n84;
  wire n85;
  wire n86;
  wire n87;
  wire n88;
  wire n89;
  wire n90;
  wire n91;
  wire n92;
  wire n93;
  wire n94;
  wire n95;
  wire n96;
  wire n97;
  wire n98;
  wire n99;

  BUFx2_ASAP7_75t_SL buffer_0 (.A(a),
    .Y(n1));
  BUFx2_ASAP7_75t_SL buffer_1 (.A(n1),
    .Y(n2));
  BUFx2_ASAP7_75t_SL buffer_2 (.A(n2),
    .Y(n3));
  BUFx2_ASAP7_75t_SL buffer_3 (.A(n3),
    .Y(n4));
  BUFx2_ASAP7_75t_SL buffer_4 (.A(n4),
    .Y(n5));
  BUFx2_ASAP7_75t_SL buffer_5 (.A(n5),
    .Y(n6));
  BUFx2_ASAP7_75t_SL buffer_6 (.A(n6),
    .Y(n7));
  BUFx2_ASAP7_75t_SL buffer_7 (.A(n7),
    .Y(n8));
  BUFx2_ASAP7_75t_SL buffer_8 (.A(n8),
    .Y(n9));
  BUFx2_ASAP7_75t_SL buffer_9 (.A(n9),
    .Y(n10));
  BUFx2_ASAP7_75t_SL buffer_10 (.A(n10),
    .Y(n11));
  BUFx2_ASAP7_75t_SL buffer_11 (.A(n11),
    .Y(n12));
  BUFx2_ASAP7_75t_SL buffer_12 (.A(n12),
    .Y(n13));
  BUFx2_ASAP7_75t_SL buffer_13 (.A(n13),
    .Y(n14));
  BUFx2_ASAP7_75t_SL buffer_14 (.A(n14),
    .Y(n15));
  BUFx2_ASAP7_75t_SL buffer_15 (.A(n15),
    .Y(n16));
  BUFx2_ASAP7_75t_SL buffer_16 (.A(n16),
    .Y(n17));
  BUFx2_ASAP7_75t_SL buffer_17 (.A(n17),
    .Y(n18));
  BUFx2_ASAP7_75t_SL buffer_18 (.A(n18),
    .Y(n19));
  BUFx2_ASAP7_75t_SL buffer_19 (.A(n19),
    .Y(n20));
  BUFx2_ASAP7_75t_SL buffer_20 (.A(n20),
    .Y(n21));
  BUFx2_ASAP7_75t_SL buffer_21 (.A(n21),
    .Y(n22));
  BUFx2_ASAP7_75t_SL buffer_22 (.A(n22),
    .Y(n23));
  BUFx2_ASAP7_75t_SL buffer_23 (.A(n23),
    .Y(n24));
  BUFx2_ASAP7_75t_SL buffer_24 (.A(n24),
    .Y(n25));
  BUFx2_ASAP7_75t_SL buffer_25 (.A(n25),
    .Y(n26));
  BUFx2_ASAP7_75t_SL buffer_26 (.A(n26),
    .Y(n27));
  BUFx2_ASAP7_75t_SL buffer_27 (.A(n27),
    .Y(n28));
  BUFx2_ASAP7_75t_SL buffer_28 (.A(n28),
    .Y(n29));
  BUFx2_ASAP7_75t_L buffer_29 (.A(n29),
    .Y(n30));
  BUFx2_ASAP7_75t_L buffer_30 (.A(n30),
    .Y(n31));
  BUFx2_ASAP7_75t_L buffer_31 (.A(n31),
    .Y(n32));
  BUFx2_ASAP7_75t_L buffer_32 (.A(n32),
    .Y(n33));
  BUFx2_ASAP7_75t_L buffer_33 (.A(n33),
    .Y(n34));
  BUFx2_ASAP7_75t_L buffer_34 (.A(n34),
    .Y(n35));
  BUFx2_ASAP7_75t_L buffer_35 (.A(n35),
    .Y(n36));
  BUFx2_ASAP7_75t_L buffer_36 (.A(n36),
    .Y(n37));
  BUFx2_ASAP7_75t_L buffer_37 (.A(n37),
    .Y(n38));
  BUFx2_ASAP7_75t_L buffer_38 (.A(n38),
    .Y(n39));
  BUFx2_ASAP7_75t_L buffer_39 (.A(n39),
    .Y(n40));
  BUFx2_ASAP7_75t_L buffer_40 (.A(n40),
    .Y(n41));
  BUFx2_ASAP7_75t_L buffer_41 (.A(n41),
    .Y(n42));
  BUFx2_ASAP7_75t_L buffer_42 (.A(n42),
    .Y(n43));
  BUFx2_ASAP7_75t_L buffer_43 (.A(n43),
    .Y(n44));
  BUFx2_ASAP7_75t_L buffer_44 (.A(n44),
    .Y(n45));
  BUFx2_ASAP7_75t_L buffer_45 (.A(n45),
    .Y(n46));
  BUFx2_ASAP7_75t_L buffer_46 (.A(n46),
    .Y(n47));
  BUFx2_ASAP7_75t_L buffer_47 (.A(n47),
    .Y(n48));
  BUFx2_ASAP7_75t_L buffer_48 (.A(n48),
    .Y(n49));
  BUFx2_ASAP7_75t_L buffer_49 (.A(n49),
    .Y(n50));
  BUFx2_ASAP7_75t_L buffer_50 (.A(n50),
    .Y(n51));
  BUFx2_ASAP7_75t_L buffer_51 (.A(n51),
    .Y(n52));
  BUFx2_ASAP7_75t_L buffer_52 (.A(n52),
    .Y(n53));
  BUFx2_ASAP7_75t_L buffer_53 (.A(n53),
    .Y(n54));
  BUFx2_ASAP7_75t_L buffer_54 (.A(n54),
    .Y(n55));
  BUFx2_ASAP7_75t_L buffer_55 (.A(n55),
    .Y(n56));
  BUFx2_ASAP7_75t_L buffer_56 (.A(n56),
    .Y(n57));
  BUFx2_ASAP7_75t_L buffer_57 (.A(n57),
    .Y(n58));
  BUFx2_ASAP7_75t_L buffer_58 (.A(n58),
    .Y(n59));
  BUFx2_ASAP7_75t_L buffer_59 (.A(n59),
    .Y(n60));
  BUFx2_ASAP7_75t_R buffer_60 (.A(n60),
    .Y(n61));
  BUFx2_ASAP7_75t_R buffer_61 (.A(n61),
    .Y(n62));
  BUFx2_ASAP7_75t_R buffer_62 (.A(n62),
    .Y(n63));
  BUFx2_ASAP7_75t_R buffer_63 (.A(n63),
    .Y(n64));
  BUFx2_ASAP7_75t_R buffer_64 (.A(n64),
    .Y(n65));
  BUFx2_ASAP7_75t_R buffer_65 (.A(n65),
    .Y(n66));
  BUFx2_ASAP7_75t_R buffer_66 (.A(n66),
    .Y(n67));
  BUFx2_ASAP7_75t_R buffer_67 (.A(n67),
    .Y(n68));
  BUFx2_ASAP7_75t_R buffer_68 (.A(n68),
    .Y(n69));
  BUFx2_ASAP7_75t_R buffer_69 (.A(n69),
    .Y(n70));
  BUFx2_ASAP7_75t_R buffer_70 (.A(n70),
    .Y(n71));
  BUFx2_ASAP7_75t_R buffer_71 (.A(n71),
    .Y(n72));
  BUFx2_ASAP7_75t_R buffer_72 (.A(n72),
    .Y(n73));
  BUFx2_ASAP7_75t_R buffer_73 (.A(n73),
    .Y(n74));
  BUFx2_ASAP7_75t_R buffer_74 (.A(n74),
    .Y(n75));
  BUFx2_ASAP7_75t_R buffer_75 (.A(n75),
    .Y(n76));
  BUFx2_ASAP7_75t_R buffer_76 (.A(n76),
    .Y(n77));
  BUFx2_ASAP7_75t_R buffer_77 (.A(n77),
    .Y(n78));
  BUFx2_ASAP7_75t_R buffer_78 (.A(n78),
    .Y(n79));
  BUFx2_ASAP7_75t_R buffer_79 (.A(n79),
    .Y(n80));
  BUFx2_ASAP7_75t_R buffer_80 (.A(n80),
    .Y(n81));
  BUFx2_ASAP7_75t_R buffer_81 (.A(n81),
    .Y(n82));
  BUFx2_ASAP7_75t_R buffer_82 (.A(n82),
    .Y(n83));
  BUFx2_ASAP7_75t_R buffer_83 (.A(n83),
    .Y(n84));
  BUFx2_ASAP7_75t_R buffer_84 (.A(n84),
    .Y(n85));
  BUFx2_ASAP7_75t_R buffer_85 (.A(n85),
    .Y(n86));
  BUFx2_ASAP7_75t_R buffer_86 (.A(n86),
    .Y(n87));
  BUFx2_ASAP7_75t_R buffer_87 (.A(n87),
    .Y(n88));
  BUFx2_ASAP7_75t_R buffer_88 (.A(n88),
    .Y(n89));
  BUFx2_ASAP7_75t_R buffer_89 (.A(n89),
    .Y(n90));
  BUFx2_ASAP7_75t_R buffer_90 (.A(n90),
    .Y(n91));
  BUFx2_ASAP7_75t_R buffer_91 (.A(n91),
    .Y(n92));
  BUFx2_ASAP7_75t_R buffer_92 (.A(n92),
    .Y(n93));
  BUFx2_ASAP7_75t_R buffer_93 (.A(n93),
    .Y(n94));
  BUFx2_ASAP7_75t_R buffer_94 (.A(n94),
    .Y(n95));
  BUFx2_ASAP7_75t_R buffer_95 (.A(n95),
    .Y(n96));
  BUFx2_ASAP7_75t_R buffer_96 (.A(n96),
    .Y(n97));
  BUFx2_ASAP7_75t_R buffer_97 (.A(n97),
    .Y(n98));
  BUFx2_ASAP7_75t_R buffer_98 (.A(n98),
    .Y(n99));
  BUFx2_ASAP7_75t_R buffer_99 (.A(n99),
    .Y(y));
endmodule
