# Constraints that the top's ECO stage adds to the functional-mode SDC.
# None: the scan ports are timed for setup with their functional-mode budgets, as sign-off times them. The clock tree and global route stages leave them out for setup (chain ends stood far from their ports), and run signoff_array_5 read -232.1 ps at scan_out[4] with no repair after those stages.
