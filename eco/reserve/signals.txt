# ============================================================================
# signals.txt       Reference signals that the reserve ECO connects to
# ============================================================================

keep             c2c_alloc*/w:*

# Label          Reference  Expression
grant            base       u_alloc.grant
grant_class      base       u_alloc.grant_class
ok_allow_retry   base       u_alloc.ok_allow_retry
want_accept      base       u_alloc.want_accept
allow_retry      base       u_alloc.allow_retry
request_class    base       u_alloc.request_class
