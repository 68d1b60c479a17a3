// ----------------------------------------------------------------------------
// scan_shift.vlt: Verilator settings of the scan shift benches
// ----------------------------------------------------------------------------
`verilator_config

// The twelve tile instances share one compiled tile. Inlined, the top would
// compile twelve copies of it.
no_inline -module "ledger_tile"
