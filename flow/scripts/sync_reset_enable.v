// Synchronous reset with enable as a plain enable flop

// A reset that wins over the enable also opens it
(* techmap_celltype = "$_SDFFE_PP0P_ $_SDFFE_PP0N_ $_SDFFE_PP1P_ $_SDFFE_PP1N_ $_SDFFE_PN0P_ $_SDFFE_PN0N_ $_SDFFE_PN1P_ $_SDFFE_PN1N_" *)
module sync_reset_over_enable (
  input  C,
  input  D,
  input  R,
  input  E,
  output Q
);
  parameter _TECHMAP_CELLTYPE_ = "";

  wire reset;
  wire enable;

  assign reset = (_TECHMAP_CELLTYPE_[31:24] == "P") ? R : !R;
  assign enable = (_TECHMAP_CELLTYPE_[15:8] == "P") ? E : !E;

  \$_DFFE_PP_ _TECHMAP_REPLACE_ (
    .C (C),
    .D (reset ? (_TECHMAP_CELLTYPE_[23:16] == "1") : D),
    .E (enable | reset),
    .Q (Q)
  );
endmodule

// A reset that acts only with the enable keeps the enable as it is
(* techmap_celltype = "$_SDFFCE_PP0P_ $_SDFFCE_PP0N_ $_SDFFCE_PP1P_ $_SDFFCE_PP1N_ $_SDFFCE_PN0P_ $_SDFFCE_PN0N_ $_SDFFCE_PN1P_ $_SDFFCE_PN1N_" *)
module sync_reset_under_enable (
  input  C,
  input  D,
  input  R,
  input  E,
  output Q
);
  parameter _TECHMAP_CELLTYPE_ = "";

  wire reset;
  wire enable;

  assign reset = (_TECHMAP_CELLTYPE_[31:24] == "P") ? R : !R;
  assign enable = (_TECHMAP_CELLTYPE_[15:8] == "P") ? E : !E;

  \$_DFFE_PP_ _TECHMAP_REPLACE_ (
    .C (C),
    .D (reset ? (_TECHMAP_CELLTYPE_[23:16] == "1") : D),
    .E (enable),
    .Q (Q)
  );
endmodule
