# port budgets through the sign-off's procedures, read without a source line
eval source /dev/null
