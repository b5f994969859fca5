#pragma once

// Second reading of the trigger algorithm, written from "Data formats and
// trigger algorithm" (sections Templates to Firing, selection and dead time)
// without the model's code. The testbenches compare the model with it.

#include <array>
#include <cstdint>
#include <cstdlib>
#include <vector>

#include "generated/templates.h"

namespace spec {

constexpr int keys = 128;
constexpr int layers = 8;
constexpr int reach = 2;
constexpr int slice_start[4] = {0, 43, 86, 128};

using Bits = std::array<std::array<bool, keys>, layers>;

struct Score {
    int rank = 0;
    int template_index = 0;
};

struct Pick {
    bool found = false;
    int key = 0;
    int rank = 0;
    int template_index = 0;
};

inline bool layer_hit(const Bits& image, int key, int template_index, int layer)
{
    int half = layer == 2 ? 0 : (layer < 6 ? 1 : 2);
    int centre = key + tmb::template_centres[template_index][layer];
    for (int h = centre - half; h <= centre + half; ++h)
        if (h >= 0 && h < keys && image[layer][h])
            return true;
    return false;
}

inline std::array<Score, keys> score(const Bits& image, uint32_t weights)
{
    std::array<Score, keys> result{};
    for (int key = 0; key < keys; ++key) {
        Score best{-1, 0};
        for (int t = 0; t < tmb::template_count; ++t) {
            int count = 0, sum = 0;
            for (int layer = 0; layer < layers; ++layer)
                if (layer_hit(image, key, t, layer)) {
                    ++count;
                    sum += (weights >> (4 * layer)) & 15;
                }
            int rank = 128 * count + sum;
            if (rank > best.rank)
                best = {rank, t};
        }
        result[key] = best;
    }
    return result;
}

inline std::array<bool, keys> cancelled(const std::array<int, keys>& rank)
{
    std::array<bool, keys> result{};
    for (int key = 0; key < keys; ++key)
        for (int distance = 1; distance <= reach; ++distance) {
            if (key - distance >= 0 && rank[key - distance] >= rank[key])
                result[key] = true;
            if (key + distance < keys && rank[key + distance] > rank[key])
                result[key] = true;
        }
    return result;
}

inline bool better(const Pick& a, const Pick& b)
{
    if (!b.found)
        return a.found;
    if (!a.found)
        return false;
    return a.rank > b.rank || (a.rank == b.rank && a.key < b.key);
}

// Two best of a list, highest rank first and the lower key first on equal ranks.
inline std::array<Pick, 2> best_two(const std::vector<Pick>& list)
{
    std::array<Pick, 2> top{};
    for (const Pick& pick : list) {
        if (better(pick, top[0])) {
            top[1] = top[0];
            top[0] = pick;
        } else if (better(pick, top[1])) {
            top[1] = pick;
        }
    }
    return top;
}

class Selection {
public:
    void reset()
    {
        crossing_ = 0;
        sent_.clear();
    }

    std::array<Pick, 2> step(const std::array<int, keys>& rank, const std::array<int, keys>& templates,
                             unsigned threshold, unsigned stretch)
    {
        std::array<bool, keys> gone = cancelled(rank);

        // step 1: slice winners, dead from crossing n-2 or earlier
        std::vector<Pick> winners;
        for (int slice = 0; slice < 3; ++slice) {
            std::vector<Pick> list;
            for (int key = slice_start[slice]; key < slice_start[slice + 1]; ++key) {
                if (gone[key] || rank[key] / 128 < static_cast<int>(threshold) || dead(key, crossing_ - 2))
                    continue;
                list.push_back({true, key, rank[key], templates[key]});
            }
            for (const Pick& pick : best_two(list))
                if (pick.found)
                    winners.push_back(pick);
        }
        slice_winners_ = winners;

        // step 2: keys sent in crossing n-1
        std::vector<Pick> remaining;
        for (const Pick& pick : winners) {
            bool near_previous = false;
            for (const Sent& sent : sent_)
                if (sent.crossing == crossing_ - 1 && std::abs(sent.key - pick.key) <= reach)
                    near_previous = true;
            if (!near_previous)
                remaining.push_back(pick);
        }
        std::array<Pick, 2> result = best_two(remaining);

        for (const Pick& pick : result)
            if (pick.found)
                sent_.push_back({pick.key, crossing_, static_cast<int>(stretch)});
        std::vector<Sent> kept;
        for (const Sent& sent : sent_)
            if (sent.crossing + 8 >= crossing_)
                kept.push_back(sent);
        sent_ = kept;
        ++crossing_;
        return result;
    }

    const std::vector<Pick>& slice_winners() const { return slice_winners_; }

private:
    struct Sent {
        int key;
        int64_t crossing;
        int stretch;
    };

    // Dead in this crossing from a key sent in crossing "latest" or earlier.
    bool dead(int key, int64_t latest) const
    {
        for (const Sent& sent : sent_)
            if (sent.crossing <= latest && std::abs(sent.key - key) <= reach && crossing_ <= sent.crossing + sent.stretch)
                return true;
        return false;
    }

    int64_t crossing_ = 0;
    std::vector<Sent> sent_;
    std::vector<Pick> slice_winners_;
};

}  // namespace spec
