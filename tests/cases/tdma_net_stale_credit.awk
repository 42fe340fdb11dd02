# Network model that keeps its owed request credits across a clk reset, so the
# clk_reset run must fail with "9 requests without a credit, more than 8"
/^ *credit_due\.delete\(\);$/ || /^ *credit_epoch\.delete\(\);$/ { next }
{ print }
