# The report's bind is left out.
/^bind `BERT_TOP bist_guard_report /,/^);/d
