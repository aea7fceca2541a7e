# unit equivalence, register by register
EQUIV_UNIT_RUN := tools/equiv_unit.sh
