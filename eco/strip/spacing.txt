# instance  rule and place in the strip revision's sign-off DRC
