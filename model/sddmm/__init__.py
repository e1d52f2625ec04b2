"""Reference model of the edge-scoring card"""
